# Power of the ECO 2 chip on the workload run (+test=workload) from the last fall of busy, at
# 1,461,697.596 ns, to its end. Each lane enters at the mean of the two
# lanes' power on the same activity, 6.506 and 6.521 mW, from the flat netlists of
# both levels (scripts/own/power_flat.sh on ECO 2's final netlists); every
# other check is the chip's own.

include = ["signoff/uruk_chip_eco2.toml"]
name = "uruk_chip_eco2_idle"

[power]
from_ns = 1461697.596
macro_mw.uruk_lane = 6.514

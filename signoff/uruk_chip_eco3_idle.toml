# Power of the ECO 3 chip on the workload run (+test=workload) from the last fall of busy, at 1,461,697.596 ns, to its end. The lanes
# enter at their power on the same activity, from the flat netlists of both
# levels (scripts/own/power_flat.sh); every other check is the chip's own.

include = ["signoff/uruk_chip_eco3.toml"]
name = "uruk_chip_eco3_idle"

[power]
from_ns = 1461697.596
macro_mw.uruk_lane = LANES

# Power of the ECO 3 chip on the workload run (+test=workload) from the last
# fall of busy, at 1,461,697.596 ns, to its end. Each lane enters at the mean
# of the two lanes' power on the same window, 5.790 and 5.805 mW, from the
# flat netlists of both levels (scripts/own/power_flat.sh with ECO 3's lane
# netlist and ECO 2's chip netlist, whose ports are the same cycle for cycle);
# every other check is the chip's own.

include = ["signoff/uruk_chip_eco3.toml"]
name = "uruk_chip_eco3_idle"

[power]
from_ns = 1461697.596
macro_mw.uruk_lane = 5.798

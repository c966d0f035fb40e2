# Power of the ECO 3 chip on the locked run +test=cfo,r25_t8 (the 64-symbol frame with eight passes), whole. The lanes
# enter at their power on the same activity, from the flat netlists of both
# levels (scripts/own/power_flat.sh); every other check is the chip's own.

include = ["signoff/uruk_chip_eco3.toml"]
name = "uruk_chip_eco3_cfo"

[power]
workload = "+test=cfo,r25_t8"
macro_mw.uruk_lane = LANES

# Power of the ECO 3 chip on the locked run +test=cfo,r25_t8 (the 64-symbol
# frame with eight passes), whole. Each lane enters at the mean of the two
# lanes' power on the same activity, 15.505 and 15.521 mW, from the flat
# netlists of both levels (scripts/own/power_flat.sh with ECO 3's lane
# netlist and ECO 2's chip netlist, whose ports are the same cycle for cycle);
# every other check is the chip's own.

include = ["signoff/uruk_chip_eco3.toml"]
name = "uruk_chip_eco3_cfo"

[power]
workload = "+test=cfo,r25_t8"
macro_mw.uruk_lane = 15.513

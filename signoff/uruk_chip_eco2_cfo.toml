# Power of the ECO 2 chip on the locked run +test=cfo,r25_t8 (the 64-symbol
# frame with eight passes), whole. Each lane enters at the mean of the two
# lanes' power on the same activity, 15.849 and 15.867 mW, from the flat netlists of
# both levels (scripts/own/power_flat.sh on ECO 2's final netlists); every
# other check is the chip's own.

include = ["signoff/uruk_chip_eco2.toml"]
name = "uruk_chip_eco2_cfo"

[power]
workload = "+test=cfo,r25_t8"
macro_mw.uruk_lane = 15.858

# Uruk-TEQ x4 lane partition: the lane with a 256x64 bank, eight rows of P

kind = "block"
kit = "ihp-sg13g2"

# one lane's synthesized cells: the check allows 1.5 times this, about twice the estimate of 21,000
cells = 28000

[limits]
# the 3% static drop is shared: 1% here, 2% at the chip level
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

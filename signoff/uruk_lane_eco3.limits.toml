# Uruk-TEQ lane partition after ECO 3 (power recovery): the lane's limits, unchanged

kind = "block"
kit = "ihp-sg13g2"

# ceiling on one lane's synthesized cells
cells = 14000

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

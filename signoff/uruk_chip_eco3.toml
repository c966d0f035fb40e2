# Sign-off of the chip after ECO 3 (clock gates for power), made on ECO 2's
# final database, with its ports on Metal5 (flow/eco3_ports); modes,
# corners, macros and port budgets as the 1.0 chip's own configuration gives
# them

include = ["signoff/uruk_chip_eco3.limits.toml", "signoff/uruk_chip.crossings.toml",
           "signoff/uruk_chip_eco3.frozen.toml"]
design = "designs/uruk_chip_eco3.json"

# The chip's DRC runs in tiles over a 2.75 mm die, and its timing loads
# 43,000 cells flat with the lanes by their Liberty.
patience = 4

[files]
synth = "build/eco3/chip/synth.v"
odb = "build/eco3/ports/final.odb"
gds = "build/eco3/ports/final.gds"

[[mode]]
name = "func"
sdc = ["flow/chip/uruk_chip.sdc"]

[[mode]]
name = "scan"
sdc = ["flow/chip/uruk_chip.sdc"]

# The pads' Liberty comes with each corner of the kit.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The flow platform has no view of this macro, so the kit's own model is named.
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The ECO 3 lane, with its views from its final database
[[macro]]
name = "uruk_lane"
lef = "build/eco3/lane/final/uruk_lane.lef"
lib = { slow = "build/eco3/lane/final/uruk_lane_slow.lib", typical = "build/eco3/lane/final/uruk_lane_typ.lib", fast = "build/eco3/lane/final/uruk_lane_fast.lib" }
gds = "build/eco3/lane/final.gds"
report = "build/signoff/uruk_lane_eco3_full/report.json"

# Clocks and ports beyond the specification's budgets

# The forwarded sample clock and the SPI clock carry the core clock's
# uncertainty.
[[timing.clock]]
name = ["smp_clk", "spi_sclk"]
modes = ["func"]
uncertainty_ns = [0.05, 0.26]

# A board driver on every input, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# The scan inputs in function, where scan_en holds them off the flops: 40%
# of the period, as in scan shift
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 3.478]

# The status outputs, and scan_out and spi_miso where nobody strobes them:
# levels on clk with no output budget, bounded by set_max_delay
[[timing.port]]
name = ["irq", "busy", "frame_start"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["scan"]
output_ns = [0.0, 0.0]

# The tester in scan shift, at 40% of the 40 ns period
[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# The board load of 10 pF lies above the output pads' Liberty limit of about
# 2.1 pF, inside their delay tables, which reach 15 pF.
[[timing.macro_pin]]
name = ["u_pads.u_north_07_spi_miso/pad", "u_pads.u_north_10_irq/pad", "u_pads.u_north_11_busy/pad",
        "u_pads.u_north_12_frame_start/pad", "u_pads.u_east_11_scan_out_0/pad", "u_pads.u_east_12_scan_out_1/pad"]
reason = "the output pads drive the 10 pF board load that the specification gives, beyond their max_capacitance of 2.1 pF but inside their characterized tables (up to 15 pF)"

# The ECO's own targets

# Workload power at the typical corner in function, lanes included at their
# own sign-off's figure: 10% below release 1.2's 48.88 mW
[[goal]]
figure = "power_mw"
max = 43.99

# One gate clone for at most eight flops, one cell for most new data
# inputs, the enables' cones and the repair buffers; the removed cells are
# the gated registers' hold multiplexers and the leaf buffers that clones
# stand in for.
[[goal]]
figure = "cells_added"
max = 2000

[[goal]]
figure = "cells_removed"
max = 3000

# Start cells stay where they are; some keep their place with a smaller
# master, to pay back the added area.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 200

# Sign-off of the x4 chip level: every unit of the 2-lane chip with four
# lanes; modes, corners and port budgets as the 2-lane chip's

include = ["signoff/uruk_chip_x4.limits.toml", "signoff/uruk_chip_x4.crossings.toml"]
design = "designs/uruk_chip_x4.json"

# The chip's DRC runs in tiles over a die of about 3.1 mm, and its timing
# loads the chip's own cells flat with four lanes by their Liberty.
patience = 4

[files]
synth = "build/x4/chip/synth.v"
odb = "build/x4/chip/final.odb"
gds = "build/x4/chip/final.gds"

[[mode]]
name = "func"
sdc = ["flow/x4/chip/uruk_chip_x4.sdc"]

[[mode]]
name = "scan"
sdc = ["flow/x4/chip/uruk_chip_x4.sdc"]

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

# The routed x4 lane, with its views from its final database
[[macro]]
name = "uruk_lane_x4"
lef = "build/x4/lane/final/uruk_lane_x4.lef"
lib = { slow = "build/x4/lane/final/uruk_lane_x4_slow.lib", typical = "build/x4/lane/final/uruk_lane_x4_typ.lib", fast = "build/x4/lane/final/uruk_lane_x4_fast.lib" }
gds = "build/x4/lane/final.gds"
report = "build/signoff/uruk_lane_x4_full/report.json"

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

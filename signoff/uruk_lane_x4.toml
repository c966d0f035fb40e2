# Sign-off of the x4 lane partition: one lane of eight rows on a 256x64 bank

include = "signoff/uruk_lane_x4.limits.toml"
design = "designs/uruk_lane_x4.json"

[files]
synth = "build/x4/lane/synth.v"
odb = "build/x4/lane/final.odb"
gds = "build/x4/lane/final.gds"

[[mode]]
name = "func"
sdc = ["flow/x4/lane/uruk_lane_x4.sdc"]

[[mode]]
name = "scan"
sdc = ["flow/x4/lane/uruk_lane_x4.sdc"]

# The kit's corners. The pads' Liberty is there for the top-level bench,
# which simulates the whole chip around the lane.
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
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The top's other SRAMs, for the same bench. The flow platform has no view
# of the 512x16 macro, so the kit's own model is named.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v"]

# Port budgets, drivers and loads: the top takes 60% of the period outside
# each lane port, in both modes, and the lane keeps the rest.
[[timing.port]]
name = ["rst_n", "seq_*", "bc_*", "gain_*", "err_*", "scan_en", "test_mode", "scan_in"]
input_pct = [0, 60]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["part_*", "uo_*", "p_large", "scan_out"]
output_pct = [0, 60]
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chain from scan_in to scan_out after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane port list carries test_mode for the top, but the lane has no test-mode logic: its clock gates open on scan_en and it has no synchronizer to bypass"

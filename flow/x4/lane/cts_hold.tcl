# Lane hold repair after the clock tree, at the slow and fast corners

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/common/stage_report.tcl

read_kit_libs {slow fast} {RM_IHPSG13_1P_256x64_c2_bm_bist}
read_db build/x4/lane/cts_setup.odb

# The flow mode leaves scan_en free, so the shift paths into SCD get their
# hold repair together with the functional ones.
set ::clock_tree_built 1
set lane_mode flow
read_sdc_strict flow/x4/lane/uruk_lane_x4.sdc
set_propagated_clock [all_clocks]
set_kit_wire_rc
set_kit_dont_use
set_kit_routing
estimate_parasitics -placement

# Hold
# Both corners are loaded and every hold check is repaired at each. Most
# misses are the bank's address and write-data pins, whose hold time at
# the slow corner is about 0.9 ns against 0.4 ns of flop clock-to-output.
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -max_buffer_percent 30

detailed_placement
check_placement -verbose
require_constrained

# The stage's setup figure is the flow mode's, with scan_en timed at the
# functional period. The functional mode's is in the global route's row.
estimate_parasitics -placement
report_stage x4/lane cts
write_db build/x4/lane/cts.odb

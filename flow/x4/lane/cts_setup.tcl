# Lane repair after the clock tree: slew and load, then setup in the functional mode

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/common/stage_report.tcl
source flow/common/repair.tcl

read_kit_libs {slow fast} {RM_IHPSG13_1P_256x64_c2_bm_bist}
read_db build/x4/lane/clock_tree.odb

# Port budgets now count from the tree's mean arrival. The flow mode would
# time scan_en into every flop and clock gate at the functional period,
# which no sign-off mode does, so setup is repaired in the functional mode.
set ::clock_tree_built 1
set lane_mode func
read_sdc_strict flow/x4/lane/uruk_lane_x4.sdc
set_propagated_clock [all_clocks]
set_kit_wire_rc
set_kit_dont_use
set_kit_routing
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design -slew_margin 20 -cap_margin 20

# Setup
# The routed lane read 0.1 to 0.25 ns worse than these estimates on the
# rounding paths into the scaler, so we repair with a margin of 0.15 ns.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.15 -repair_tns 100
remove_rebuffer_chains

detailed_placement
check_placement -verbose
require_constrained

estimate_parasitics -placement
report_stage x4/lane cts_setup
write_db build/x4/lane/cts_setup.odb

# Lane: repair's serial rebuffer chains out, global routing again, the last repair and antenna repair

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/common/stage_report.tcl
source flow/x4/lane/unchain.tcl

read_kit_libs {slow fast} {RM_IHPSG13_1P_256x64_c2_bm_bist}
read_db build/x4/lane/route_repair.odb
set ::clock_tree_built 1
set lane_mode func
read_sdc_strict flow/x4/lane/uruk_lane_x4.sdc
set_propagated_clock [all_clocks]
set_kit_wire_rc
set_kit_dont_use
set_kit_routing

# Chains, routing and the last repair
# The repair round resizes only, so that no new rebuffer chain forms. Hold
# keeps 0.1 ns on global-route parasitics: with 0.05 the bank's write data
# missed hold by 6 ps at the fast corner once routed.
remove_rebuffer_chains
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file build/x4/lane/reports/congestion_unchain.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file build/x4/lane/reports/congestion_final.rpt

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file build/x4/lane/reports/global_route_antennas.log

estimate_parasitics -global_routing
report_stage x4/lane global_route
write_db build/x4/lane/global_route.odb

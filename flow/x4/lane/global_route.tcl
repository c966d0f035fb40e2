# Lane global routing and antenna repair

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/common/stage_report.tcl

read_kit_libs {slow fast} {RM_IHPSG13_1P_256x64_c2_bm_bist}
read_db build/x4/lane/cts.odb
set ::clock_tree_built 1
set lane_mode func
read_sdc_strict flow/x4/lane/uruk_lane_x4.sdc
set_propagated_clock [all_clocks]
set_kit_wire_rc
set_kit_dont_use
set_kit_routing

# Routing
# Signals and the clock stay on Metal2 to Metal5. TopMetal1 carries the
# lane's supply straps and pins.
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file build/x4/lane/reports/congestion.rpt

# Repair on the routes
# Global-route parasitics read setup about 1 ns worse than the extraction of
# the routed lane, so a repair here in the functional mode leaves margin
# without a round on the routed database. Hold is repaired again at both
# corners, for the cells that setup repair resized.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file build/x4/lane/reports/congestion_repair.rpt

# The serial rebuffer chains of this repair go in a session of its own
# (flow/x4/lane/global_route_final.tcl): in this one the global router still
# follows every net, and remove_buffers crashed it inside an incremental
# route (signal 11 in removeNet) and broke it after one (GRT-0703).
report_stage x4/lane route_repair
write_db build/x4/lane/route_repair.odb

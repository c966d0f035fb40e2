# Lane resizing at the slow corner: port buffers, slew and load repair, setup repair

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/common/stage_report.tcl
source flow/common/repair.tcl

read_kit_libs {slow fast} {RM_IHPSG13_1P_256x64_c2_bm_bist}
read_db build/x4/lane/global_place.odb
set lane_mode flow
read_sdc_strict flow/x4/lane/uruk_lane_x4.sdc
set_kit_wire_rc
set_kit_dont_use
set_kit_routing
estimate_parasitics -placement

# Port buffers
# Each port gets a buffer of its own at the edge, so that the views for the
# top see one known cell behind every pin.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# Slew, capacitance and fanout
# Both corners are loaded, and the slow one sets every slew and setup
# figure that the repairs below work on.
repair_design -slew_margin 20 -cap_margin 20

# Setup
# Hold waits for the clock tree, where the SRAM inputs get their delay cells.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
remove_rebuffer_chains

report_stage x4/lane resize
write_db build/x4/lane/resize.odb

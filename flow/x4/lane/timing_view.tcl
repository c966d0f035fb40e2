# Lane Liberty view for the top at one corner, VIEW_CORNER

source flow/common/views.tcl
source flow/common/checks.tcl

# One corner a session: with several loaded, every view would take the
# slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
read_kit_libs [list $corner] {RM_IHPSG13_1P_256x64_c2_bm_bist}
read_db build/x4/lane/placed.odb

# The flow mode leaves scan_en and test_mode free, so the view keeps the
# shift arcs as well as the functional ones.
set lane_mode flow
read_sdc_strict flow/x4/lane/uruk_lane_x4.sdc
set_kit_wire_rc
estimate_parasitics -placement

write_timing_model -library_name uruk_lane_x4_$corner -cell_name uruk_lane_x4 \
  build/x4/lane/uruk_lane_x4_$corner.lib

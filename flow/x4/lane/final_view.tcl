# Routed lane's Liberty view and parasitics for the top at one corner, VIEW_CORNER

source flow/common/views.tcl
source flow/common/checks.tcl

# One corner a session: with several loaded, every view would take the
# slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
read_kit_libs [list $corner] {RM_IHPSG13_1P_256x64_c2_bm_bist}
read_db build/x4/lane/final.odb

# The flow mode puts no driving cell on clk, whose delay write_timing_model
# would add to every arc, and leaves scan_en and test_mode free, so the
# view keeps the shift arcs as well as the functional ones. The clock
# arcs include the lane's own tree.
set ::clock_tree_built 1
set lane_mode flow
read_sdc_strict flow/x4/lane/uruk_lane_x4.sdc
set_propagated_clock [all_clocks]

# The final stage's one extraction, scaled to the corner as sign-off does
read_corner_spef build/x4/lane/final/uruk_lane_x4.spef [list $corner]

write_timing_model -library_name uruk_lane_x4_$corner -cell_name uruk_lane_x4 \
  build/x4/lane/final/uruk_lane_x4_$corner.lib

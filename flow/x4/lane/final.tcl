# Lane final database, DEF for the GDS, netlist, parasitics and functional timing

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/common/stage_report.tcl

read_kit_libs {slow fast} {RM_IHPSG13_1P_256x64_c2_bm_bist}
read_db build/x4/lane/routed.odb
set ::clock_tree_built 1
set lane_mode func
read_sdc_strict flow/x4/lane/uruk_lane_x4.sdc
set_propagated_clock [all_clocks]

global_connect
write_db build/x4/lane/final.odb
file mkdir build/x4/lane/final
write_def build/x4/lane/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  build/x4/lane/final/uruk_lane_x4.v

# Extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef build/x4/lane/final/uruk_lane_x4.spef
read_corner_spef build/x4/lane/final/uruk_lane_x4.spef {slow fast}
report_stage x4/lane final

# The stage row counts the fill cells too.
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "Routed lane without fill: %d cells, %.0f um2, utilization %.1f%%" \
  $cells $area [expr {100.0 * ($area + [macro_area]) / [core_area]}]]
report_clock_skew -setup
report_clock_latency -scenes slow

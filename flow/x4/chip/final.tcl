# Chip final database, DEF for the GDS, netlist, parasitics and functional timing

source flow/common/views.tcl
source flow/common/stage_report.tcl
source flow/x4/chip/setup.tcl

chip_read_libs
read_db build/x4/chip/eco_polish.odb
set ::clock_tree_built 1
set ::chip_mode func
chip_read_constraints flow/x4/chip/uruk_chip_x4.sdc 0
set_propagated_clock [all_clocks]

global_connect
write_db build/x4/chip/final.odb
file mkdir build/x4/chip/final
write_def build/x4/chip/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  build/x4/chip/final/uruk_chip_x4.v

# Extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef build/x4/chip/final/uruk_chip_x4.spef
read_corner_spef build/x4/chip/final/uruk_chip_x4.spef {slow fast}
chip_report_stage final
report_clock_skew -setup
report_clock_latency -scenes slow

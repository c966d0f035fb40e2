# Chip final database, DEF for the GDS, netlist, parasitics and functional timing

source flow/common/views.tcl
source flow/common/stage_report.tcl
source flow/chip/setup.tcl

chip_read_libs
read_db build/chip/eco_polish.odb
set ::clock_tree_built 1
set ::chip_mode func
chip_read_constraints flow/chip/uruk_chip.sdc 0
set_propagated_clock [all_clocks]

global_connect
write_db build/chip/final.odb
file mkdir build/chip/final
write_def build/chip/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  build/chip/final/uruk_chip.v

# Extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef build/chip/final/uruk_chip.spef
read_corner_spef build/chip/final/uruk_chip.spef {slow fast}
chip_report_stage final
report_clock_skew -setup
report_clock_latency -scenes slow

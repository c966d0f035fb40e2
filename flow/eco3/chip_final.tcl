# ECO 3 final database, DEF for the GDS, netlist, parasitics and functional
# timing, as the 1.0 chip's final stage writes them

source flow/common/views.tcl
source flow/common/stage_report.tcl
source flow/chip/setup.tcl

chip_read_libs
read_db build/eco3/chip/payback.odb
set ::clock_tree_built 1
set ::chip_mode func
chip_read_constraints flow/chip/uruk_chip.sdc 0
set_propagated_clock [all_clocks]

global_connect
write_db build/eco3/chip/final.odb
file mkdir build/eco3/chip/final
write_def build/eco3/chip/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  build/eco3/chip/final/uruk_chip.v

# Extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef build/eco3/chip/final/uruk_chip.spef
read_corner_spef build/eco3/chip/final/uruk_chip.spef {slow fast}
puts [format "ECO final: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
    [expr {[corner_slack slow max] * 1e9}] [expr {[corner_slack fast min] * 1e9}]]
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > build/eco3/chip/reports/final.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> build/eco3/chip/reports/final.txt
report_clock_skew -setup
report_clock_latency -scenes slow

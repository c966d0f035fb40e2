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

# global_connect skips cells marked dont_touch (ODB-0383). The SRAM clock
# trims are marked so in clock_srams.tcl before that stage's global_connect,
# which left their supply pins on no net: they sit on the rails in the
# layout, but the database, the DEF and the netlist lost the connection.
# Each held cell with a supply pin on no net is freed, connected by the
# same rules and held again.
set block [ord::get_db_block]
set held_unsupplied {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend held_unsupplied $inst
      break
    }
  }
}
foreach inst $held_unsupplied { $inst setDoNotTouch 0 }
global_connect
foreach inst $held_unsupplied { $inst setDoNotTouch 1 }
set still 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr still
    }
  }
}
puts "held cells connected to the supplies: [llength $held_unsupplied]; supply pins on no net: $still"
if {$still} { error "$still supply pins on no net" }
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

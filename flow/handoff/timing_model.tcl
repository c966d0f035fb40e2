# Chip timing model at one corner, HANDOFF_CORNER, on the chip's parasitics and the lane's Liberty

source flow/common/views.tcl
source flow/chip/setup.tcl

# One corner a session: with several loaded, every arc of the model would
# take the slow corner's delays.
set corner $::env(HANDOFF_CORNER)
read_kit_libs [list $corner] $::chip_srams
read_liberty $::platform_dir/lib/sg13g2_io_[dict get $::io_corner $corner].lib
read_liberty $::env(HANDOFF_LANE_LIB)
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Function with scan_en held low, as signed off. The board driver stays off
# the clock ports, since write_timing_model would add its delay to every
# arc from a clock.
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports [lmap port [lindex $args end] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
  }]
  ::handoff_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
set ::chip_mode func
chip_read_constraints $::env(HANDOFF_SDC) 0
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name uruk_chip_$corner -cell_name uruk_chip $::env(HANDOFF_OUT)

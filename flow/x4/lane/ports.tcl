# Lane port placement on the west edge

# Every port lies on the west edge beside the logic band, south of the
# bank's halo, where it faces the top's central cross. Pins are horizontal
# on Metal3, at least two tracks apart. The clock pin takes the south end of
# that edge: the top places the lanes so that this end lies next to the
# horizontal arm, where the clock trunk arrives.
proc place_lane_ports {} {
  set block [ord::get_db_block]
  set bank [lindex [macro_instances] 0]
  set bottom [expr {int(ceil([ord::dbu_to_microns [[$block getCoreArea] yMin]]))}]
  set top [expr {int([ord::dbu_to_microns [[$bank getBBox] yMin]]) - 10}]

  set signal_ports {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getName] ne "clk"} {
      lappend signal_ports [$term getName]
    }
  }
  set_io_pin_constraint -region left:$bottom-[expr {$bottom + 4}] -pin_names clk
  set_io_pin_constraint -region left:[expr {$bottom + 12}]-$top -pin_names $signal_ports
  place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
}

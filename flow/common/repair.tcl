# Repair helpers shared by the levels

# repair_timing can string rebuffer cells one after another on a side path.
# Once legalized, such a chain is slower than the net it replaced, so we
# take out every rebuffer cell that drives or is driven by another.
# remove_buffers with no names would strip every buffer, hence the guard.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set from_chain [expr {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]}]
    set loads {}
    foreach term [[[$inst findITerm X] getNet] getITerms] {
      if {[$term isInputSignal]} {
        lappend loads [$term getInst]
      }
    }
    set into_chain [expr {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]}]
    if {$from_chain || $into_chain} {
      lappend chained [$inst getName]
    }
  }
  puts "Rebuffer cells in chains: [llength $chained]"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}

# Clock tree buffers sized for slew
# The tree builder gives every tree root a 16x buffer and sizes its levels
# for drive. Each buffer whose name matches pattern takes the smallest of
# masters, smallest first, at which every pin it drives sees at most
# max_slew ns and the buffer's delay to its latest load grows by at most
# max_delay ns, both at the slow corner on the parasitics estimated last.
# The delay bound keeps the builder's balance. The buffers go from the root
# down, so that each one's delay is read with the slew that its new driver
# gives. Smaller buffers only lighten the nets above them, and each stays
# within its old outline, so the placement stays legal. The swap is made in
# the database: the resizer's replace_cell leaves the parasitics of a later
# incremental global route inconsistent (EST-0104).
proc size_clock_buffers {pattern masters max_slew max_delay} {
  set before 0.0
  set after 0.0
  set changed 0
  set order {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && ![$inst isDoNotTouch]
        && [[$inst getMaster] getName] in $masters} {
      set input [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"]
      lappend order [list [get_property $input arrival_max_rise] $inst]
    }
  }
  foreach entry [lsort -real -index 0 $order] {
    set inst [lindex $entry 1]
    set original [[$inst getMaster] getName]
    set cell [sta::find_instance [$inst getName]]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set area_of_original [expr {[ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    set before [expr {$before + $area_of_original}]
    set delay_of_original [clock_buffer_delay $input $loads]
    foreach master $masters {
      if {$master ne [[$inst getMaster] getName]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
      if {$master eq $original} {
        break
      }
      set worst 0.0
      foreach pin $loads {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $max_slew && [clock_buffer_delay $input $loads] - $delay_of_original <= $max_delay} {
        break
      }
    }
    if {[[$inst getMaster] getName] ne $original} {
      incr changed
    }
    set after [expr {$after + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  }
  puts [format "Clock buffers sized for %.3f ns of slew and %.3f ns more delay: %d changed, %.0f um2 to %.0f um2" \
    $max_slew $max_delay $changed $before $after]
}

proc clock_buffer_delay {input loads} {
  set latest 0.0
  foreach pin $loads {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  expr {$latest - [get_property $input arrival_max_rise]}
}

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

# Shared tie cells
# repair_tie_fanout gives every tied pin a tie cell of its own, and the
# reset pins of the flops without reset took 2,080 tie-high cells in a lane
# and 3,952 in the chip, 59,000 um2 in all. After global placement the ties
# of one master are grouped by their loads, at most 8 loads (the kit's
# fanout limit) within a square of side reach um, and each group keeps one
# tie cell, moved to the centre of its loads. Detailed placement legalizes
# them later.
proc share_ties {master reach} {
  set block [ord::get_db_block]
  set step [ord::microns_to_dbu $reach]
  set buckets [dict create]
  set before 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    incr before
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} {
      continue
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    dict lappend buckets [list [expr {$x / $step}] [expr {$y / $step}]] [list $inst $net [lindex $loads 0] $x $y]
  }
  set removed 0
  dict for {key members} $buckets {
    for {set first 0} {$first < [llength $members]} {incr first 8} {
      set group [lrange $members $first [expr {$first + 7}]]
      lassign [lindex $group 0] keeper keeper_net
      set x 0
      set y 0
      foreach member $group {
        lassign $member inst net load load_x load_y
        incr x $load_x
        incr y $load_y
        if {$inst eq $keeper} {
          continue
        }
        $load disconnect
        $load connect $keeper_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
      set count [llength $group]
      $keeper setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
  }
  puts "Ties $master: $before cells, $removed merged into shared ones"
}

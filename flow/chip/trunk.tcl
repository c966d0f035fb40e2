# Clock trunk procedures: geometry, buffers, arrivals and delay trims

# Places
proc trunk_microns {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc trunk_centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [trunk_microns $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $iterms]
  list [expr {$x / $count}] [expr {$y / $count}]
}

proc trunk_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# A point inside a macro, or within margin of one, moves to the nearest
# side of it, so that the legalizer finds a row close by.
proc trunk_clear {point {margin 10.0}} {
  lassign $point x y
  foreach macro [macro_instances] {
    set box [$macro getBBox]
    set left [expr {[ord::dbu_to_microns [$box xMin]] - $margin}]
    set bottom [expr {[ord::dbu_to_microns [$box yMin]] - $margin}]
    set right [expr {[ord::dbu_to_microns [$box xMax]] + $margin}]
    set top [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  list $x $y
}

# Points at equal steps of at most spacing um along a path of waypoints,
# the last waypoint included and the first left out, their count a
# multiple of multiple
proc trunk_points {waypoints spacing {multiple 1}} {
  set length 0.0
  foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
    set length [expr {$length + [trunk_distance $from $to]}]
  }
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set count [expr {$multiple * (($count + $multiple - 1) / $multiple)}]
  set step [expr {$length / $count}]
  set points {}
  set travelled 0.0
  set next $step
  foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
    set leg [trunk_distance $from $to]
    while {$leg > 0 && $next <= $travelled + $leg + 1e-6 && [llength $points] < $count} {
      set fraction [expr {($next - $travelled) / $leg}]
      lappend points [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
      set next [expr {$next + $step}]
    }
    set travelled [expr {$travelled + $leg}]
  }
  return $points
}

# Groups of at most limit loads {x y pin} whose bounding box measures at
# most reach um in width and height together, by halving along its longer
# side
proc trunk_groups {loads reach limit} {
  if {![llength $loads]} {
    return {}
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && $width + $height <= $reach} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [trunk_groups [lrange $sorted 0 [expr {$half - 1}]] $reach $limit] \
    [trunk_groups [lrange $sorted $half end] $reach $limit]
}

proc trunk_centre {loads} {
  set count [llength $loads]
  list [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / $count}]
}

# Cells
proc trunk_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "trunk: [$inst getName] has no output"
}

proc trunk_input {net} {
  [[$net getFirstOutput] getInst] findITerm A
}

proc trunk_is_gate {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_*lgcp_* $master] || [string match sg13g2_mux2_* $master]}
}

proc trunk_passes_clock {inst} {
  expr {[trunk_is_gate $inst] || [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]}
}

proc trunk_clock_input {inst} {
  expr {[trunk_is_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}
}

proc trunk_sinks_behind {iterm} {
  lmap load [[[trunk_output [$iterm getInst]] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set load
  }
}

proc trunk_move {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# One buffer centred on a point, driven by input, driving a new clock net.
# The net's name differs from the cell's, since in a SPEF a net's inner
# node NAME:N reads as a pin of the cell NAME, and the net loses its wire.
proc trunk_buffer {name master point input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  lassign [trunk_clear $point] x y
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$cell getWidth] / 2}] \
    [expr {[ord::microns_to_dbu $y] - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block [string map {clk_ clknet_} $name]]
  $output setSigType CLOCK
  [trunk_output $inst] connect $output
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $output
  return $output
}

proc trunk_chain {prefix master points input} {
  set net $input
  set index 0
  foreach point $points {
    set net [trunk_buffer ${prefix}_$index $master $point $net]
    incr index
  }
  return $net
}

# Nets of the clock network, from the pad through buffers, inverters,
# delay cells, clock gates and muxes to the registers
proc trunk_clock_nets {} {
  set pending [list [[[ord::get_db_block] findInst u_pads.u_south_01_clk] findITerm p2c]]
  set nets {}
  while {[llength $pending]} {
    set net [[lindex $pending 0] getNet]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [trunk_passes_clock [$iterm getInst]]} {
        lappend pending [trunk_output [$iterm getInst]]
      }
    }
  }
  dict values $nets
}

# Global routes of the clock nets alone, with the trunk and the builder's
# upper levels on Metal4 and Metal5, and parasitics from them
proc trunk_route_clocks {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_nets_to_route [join [lmap net [trunk_clock_nets] { $net getName }]]
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

proc trunk_clear_routes {} {
  foreach net [trunk_clock_nets] {
    $net clearGuides
  }
}

# New cells legalized with every other cell held, so that only the clock
# nets, which alone are routed, change
proc trunk_legalize {cells} {
  set new {}
  foreach inst $cells {
    dict set new [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Arrivals
# Late rising arrival at the slow corner, in ns
proc trunk_arrival {iterm} {
  set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "trunk: no clock arrival at [$iterm getName]"
  }
  return $arrival
}

proc trunk_mean {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [trunk_arrival $iterm]}]
  }
  expr {$sum / [llength $iterms]}
}

proc trunk_unit_arrival {pins lead} {
  expr {[trunk_mean $pins] + $lead}
}

# A unit is {name trim pins}, or {name trim pins via} for a test clock
# mux, whose pins take clk only in scan shift: their functional clock's
# arrivals less its arrival at the mux's other input give the depth behind
# the mux, which counts from the trim pin.
proc trunk_unit_time {unit} {
  lassign $unit name trim pins via
  if {$via eq ""} {
    return [trunk_mean $pins]
  }
  expr {[trunk_arrival $trim] + [trunk_mean $pins] - [trunk_arrival $via]}
}

# The lane's Liberty gives the late insertion of its own tree at its clock
# pin, rising.
proc trunk_lane_lead {path} {
  set stream [open $path]
  set text [string map {" " ""} [read $stream]]
  close $stream
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\{\s*values\("([0-9.]+)"\)} $text whole lead]} {
    error "trunk: no max_clock_tree_path in $path"
  }
  return $lead
}

# A tap is {name trim pins lead units}: the pin to trim in front of, the
# sinks that it drives itself with the lead of their own trees, and its
# units {name trim pins} below, an SRAM or a clock gate's flops.
proc trunk_latest {tap} {
  lassign $tap name trim pins lead units
  set arrivals [lmap unit $units { trunk_unit_time $unit }]
  if {[llength $pins]} {
    lappend arrivals [trunk_unit_arrival $pins $lead]
  }
  tcl::mathfunc::max {*}$arrivals
}

proc trunk_target {balance} {
  tcl::mathfunc::max {*}[lmap tap $balance { trunk_latest $tap }]
}

# Trims
# Delay cells and a buffer, with the slow-corner delay that they gave as
# trims at about 20 fF
set trunk_delays {sg13g2_dlygate4sd3_1 0.64 sg13g2_dlygate4sd2_1 0.34 sg13g2_dlygate4sd1_1 0.27 sg13g2_buf_2 0.13}

# A chain of cells in front of some pins, close to them, for about delay
# ns and at most allowance over
proc trunk_trim {iterms delay allowance} {
  set cells {}
  set smallest [lindex $::trunk_delays end]
  while {$delay > $smallest - $allowance} {
    set chosen ""
    foreach {cell value} $::trunk_delays {
      if {$value <= $delay + $allowance} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    lappend cells $chosen
    set delay [expr {$delay - [dict get $::trunk_delays $chosen]}]
  }
  set point [trunk_centroid $iterms]
  set pins [lmap iterm $iterms { sta::find_pin [$iterm getName] }]
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -load_pins $pins -location $point \
      -buffer_name clk_trim_$::trunk_trims -net_name clknet_trim_$::trunk_trims
    set inst [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
    set net [[$inst findITerm X] getNet]
    $net setSigType CLOCK
    lappend ::trunk_cells $inst
    lappend ::trunk_nets $net
    incr ::trunk_trims
  }
  return [llength $cells]
}

# One round of trims: each tap toward target less short, each unit toward
# the latest unit of its tap
proc trunk_balance {balance target short allowance} {
  foreach tap $balance {
    lassign $tap name trim pins lead units
    set latest [trunk_latest $tap]
    set count [trunk_trim [list $trim] [expr {$target - $short - $latest}] $allowance]
    foreach unit $units {
      set arrival [trunk_unit_time $unit]
      incr count [trunk_trim [list [lindex $unit 1]] [expr {$latest - $arrival}] $allowance]
    }
    puts [format "Balance %-24s latest unit %.3f ns, %d trim cells" $name $latest $count]
  }
}

# Trims at the leaf drivers whose flops come early
proc trunk_balance_leaves {balance target} {
  set leaves {}
  set srams {}
  foreach tap $balance {
    lassign $tap name trim pins lead units
    if {$lead != 0.0} {
      continue
    }
    foreach unit $units {
      if {[llength $unit] > 3} {
        continue
      }
      foreach pin [lindex $unit 2] {
        if {[[[$pin getInst] getMaster] isBlock]} {
          lappend srams $pin
        } else {
          dict lappend leaves [[[$pin getNet] getFirstOutput] getInst] $pin
        }
      }
    }
    foreach pin $pins {
      if {![[[$pin getInst] getMaster] isBlock]} {
        dict lappend leaves [[[$pin getNet] getFirstOutput] getInst] $pin
      }
    }
  }
  set count 0
  set trimmed 0
  dict for {driver pins} $leaves {
    # The builder hangs a few flops on its upper buffers beside their
    # branches, and those flops take their trim alone. Its dummy loads
    # drive nothing.
    set feeds 0
    foreach load [[[trunk_output $driver] getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [trunk_passes_clock $inst]} {
        set output [[trunk_output $inst] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
          incr feeds
        }
      }
    }
    set place [expr {$feeds ? $pins : [list [trunk_clock_input $driver]]}]
    set added [trunk_trim $place [expr {$target - [trunk_mean $pins]}] 0.02]
    if {$added} {
      incr count $added
      incr trimmed
    }
  }
  puts "Balance leaves: $trimmed of [dict size $leaves] leaf drivers early, $count trim cells"

  # The leaf trims bring the flops up to the target, and an SRAM trimmed
  # to its tap's latest unit in the rounds before then comes early against
  # the flops that it exchanges data with (0.2 ns before this round).
  set count 0
  foreach pin $srams {
    incr count [trunk_trim [list $pin] [expr {$target - [trunk_arrival $pin]}] 0.02]
  }
  puts "Balance SRAMs: [llength $srams] clock pins, $count trim cells"
}

# Reports
proc trunk_report {balance} {
  foreach tap $balance {
    lassign $tap name trim pins lead units
    set line [format "%-24s tap at %.3f ns" $name [trunk_arrival $trim]]
    if {[llength $pins]} {
      set values [lmap pin $pins { expr {[trunk_arrival $pin] + $lead} }]
      append line [format ", %4d sinks, mean %.3f, %.3f to %.3f ns" [llength $pins] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts $line
    foreach unit $units {
      lassign $unit unit_name unit_trim unit_pins
      puts [format "    %-50s %4d sinks, mean %.3f ns" $unit_name [llength $unit_pins] [trunk_unit_time $unit]]
    }
  }
  trunk_summary $balance
}

proc trunk_summary {balance} {
  set chip {}
  foreach tap $balance {
    lassign $tap name trim pins lead units
    if {$lead != 0.0} {
      puts [format "Lane clock pin %s at %.3f ns, %.3f ns with the lane's insertion" \
        [[lindex $pins 0] getName] [trunk_arrival [lindex $pins 0]] [trunk_unit_arrival $pins $lead]]
      continue
    }
    foreach pin [concat $pins {*}[lmap unit $units { expr {[llength $unit] > 3 ? {} : [lindex $unit 2]} }]] {
      lappend chip [trunk_arrival $pin]
    }
  }
  puts [format "Chip flops and SRAMs: %d clock pins, %.3f to %.3f ns, mean %.3f ns" [llength $chip] \
    [tcl::mathfunc::min {*}$chip] [tcl::mathfunc::max {*}$chip] [expr {[tcl::mathop::+ {*}$chip] / [llength $chip]}]]
}

# Flat power of the chip and its lanes at the typical corner, from the counted activity of one bench run

proc fail {message} {
  puts "FAIL power_flat: $message"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name names no file ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
  }
  return $::env($name)
}

set chip_netlist [input_file OWN_CHIP_NETLIST]
set lane_netlist [input_file OWN_LANE_NETLIST]
set chip_spef [input_file OWN_CHIP_SPEF]
set lane_spef [input_file OWN_LANE_SPEF]
set activity_path [input_file OWN_ACTIVITY]
set units_path [input_file OWN_UNITS]
set report_path $::env(OWN_REPORT)
set annotation_limit 95.0

# Liberty at the typical corner. The platform has no view of the 512x16
# SRAM, so that one comes from the kit.
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach path [list $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                $platform_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                $platform_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
                $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib] {
  if {![file isfile $path]} {
    fail "$path does not exist"
  }
  read_liberty $path
}

# Netlists, linked flat
read_verilog $lane_netlist
read_verilog $chip_netlist
if {![link_design uruk_chip]} {
  fail "uruk_chip does not link"
}
set lane_instances {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "uruk_lane"} {
    lappend lane_instances [get_full_name $inst]
  }
}
if {![llength $lane_instances]} {
  fail "no uruk_lane instance in $chip_netlist"
}

# Parasitics: the chip's, then the lane's below each instance
read_spef $chip_spef
foreach instance $lane_instances {
  read_spef -path $instance $lane_spef
}

# Function mode, with the clocks propagated
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) typ_1p20V_25C
set ::clock_tree_built 1
read_sdc flow/chip/uruk_chip.sdc
set_propagated_clock [all_clocks]

# Activity file
set stream [open $activity_path]
set number 0
proc header {stream key pattern} {
  global number
  incr number
  if {[gets $stream line] < 0 || ![regexp "^$key ($pattern)\$" $line -> value]} {
    fail "activity line $number is not '$key': [string range $line 0 80]"
  }
  return $value
}
header $stream power_activity 1
set run [header $stream run {.+}]
set run_end_ps [header $stream run_end_ps {[0-9]+}]
set slots [header $stream time_slots {[0-9]+}]
set busy_falls [header $stream busy_falls {[0-9]+}]
set last_busy_fall_ps [header $stream last_busy_fall_ps {[0-9]+}]
set from_ps [header $stream window_from_ps {[0-9]+}]
set to_ps [header $stream window_to_ps {[0-9]+}]
set nets [header $stream nets {[0-9]+}]
set window_ps [expr {$to_ps - $from_ps}]
if {$window_ps <= 0} {
  fail "empty window in $activity_path"
}
set window_s [expr {$window_ps * 1e-12}]
for {set index 0} {$index < $nets} {incr index} {
  incr number
  if {[gets $stream line] < 0} {
    fail "activity ends at line $number, before its $nets nets"
  }
  if {![regexp {^(\S+) ([0-9]+) ([0-9]+)$} $line -> name toggles high_ps] || $high_ps > $window_ps} {
    fail "activity line $number unparsed: [string range $line 0 80]"
  }
  if {[info exists density($name)]} {
    fail "activity line $number repeats net $name"
  }
  set density($name) [expr {$toggles / $window_s}]
  set duty($name) [expr {double($high_ps) / $window_ps}]
}
incr number
if {[gets $stream line] < 0 || $line ne "end"} {
  fail "activity line $number is not the end: [string range $line 0 80]"
}
if {[gets $stream line] >= 0} {
  fail "activity continues after its end, line [expr {$number + 1}]"
}
close $stream

# Every pin takes the activity of its net, as the counter saw the net in
# the simulation. Top-level ports are pins of their own. Bond pads, corners
# and I/O fillers have no Liberty and draw nothing. set_power_activity
# would look every pin up by name, so we hand the pin objects to its
# underlying command, which takes the density in transitions per second.
set annotated 0
set unannotated {}
set unconnected 0
proc annotate {pin net} {
  set key [string map {\\ {}} [get_full_name $net]]
  if {[info exists ::density($key)]} {
    sta::set_power_pin_activity $pin $::density($key) $::duty($key)
    incr ::annotated
  } else {
    lappend ::unannotated [get_full_name $pin]
  }
}
set leaves [sta::network_leaf_instances]
foreach inst $leaves {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_pwr_gnd] || [get_property $pin direction] eq "internal"} {
      continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      incr unconnected
      continue
    }
    annotate $pin $net
  }
  $iterator finish
}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  set net [$pin net]
  if {$net eq "NULL"} {
    set net [get_nets [get_full_name $port]]
  }
  annotate $pin $net
}
set pins [expr {$annotated + [llength $unannotated]}]
set annotated_pct [expr {100.0 * $annotated / $pins}]

# Power of every leaf instance, by class as OpenSTA sorts them
set scene [sta::cmd_scene]
set classes {clock sequential combinational macro pad}
proc cell_kind {cell} {
  if {[get_property $cell is_memory]} {
    return macro
  }
  if {[get_name [get_property $cell library]] eq "sg13g2_io_typ_1p2V_3p3V_25C"} {
    return pad
  }
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_property $port direction] eq "internal"} {
      return sequential
    }
  }
  return combinational
}
proc in_clock_network {inst} {
  set clock 1
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[get_property $pin direction] in {output inout} && ![sta::is_clock $pin]} {
      set clock 0
      break
    }
  }
  $iterator finish
  return $clock
}

# Units: the chip's, then each lane's below its instance
set stream [open $units_path]
while {[gets $stream line] >= 0} {
  if {![regexp {^(uruk_chip|uruk_lane)\t(\S+)\t(\S+)$} $line -> level name unit]} {
    fail "unit line unparsed: [string range $line 0 80]"
  }
  set unit_of($level,$name) $unit
}
close $stream

set physical 0
set instances [open $::env(OWN_INSTANCES) w]
puts $instances "instance\tpart\tunit\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $leaves {
  set cell [$inst liberty_cell]
  set name [string map {\\ {}} [get_full_name $inst]]
  if {$cell eq "NULL"} {
    if {![regexp {^(bondpad_70x70|sg13g2_Corner|sg13g2_Filler[0-9]+)$} [get_property $inst ref_name]]} {
      fail "$name ([get_property $inst ref_name]) has no Liberty"
    }
    incr physical
    continue
  }
  if {![info exists cell_kind($cell)]} {
    set cell_kind($cell) [cell_kind $cell]
  }
  set class $cell_kind($cell)
  if {$class ni {macro pad} && [in_clock_network $inst]} {
    set class clock
  }
  set slash [string first / $name]
  if {$slash < 0} {
    set part uruk_chip
    set key uruk_chip,$name
  } else {
    set part [string range $name 0 [expr {$slash - 1}]]
    set key uruk_lane,[string range $name [expr {$slash + 1}] end]
  }
  if {![info exists unit_of($key)]} {
    fail "$name has no unit"
  }
  set unit $unit_of($key)
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $instances "$name\t$part\t$unit\t$class\t$internal\t$switching\t$leakage\t$total"
  foreach bin [list total,$class $part,total $part,$class $part,$unit,total $part,$unit,$class] {
    if {![info exists power($bin)]} {
      set power($bin) 0.0
    }
    set power($bin) [expr {$power($bin) + $total}]
  }
  foreach {kind value} [list internal $internal switching $switching leakage $leakage] {
    if {![info exists power(total,$kind)]} {
      set power(total,$kind) 0.0
    }
    set power(total,$kind) [expr {$power(total,$kind) + $value}]
  }
  lappend units_of_part($part) $unit
}
close $instances

# OpenSTA's own sums must agree with the instances summed here.
set design [sta::design_power $scene]
set design_total [lindex $design 3]
set sum_total 0.0
foreach class $classes {
  if {![info exists power(total,$class)]} {
    set power(total,$class) 0.0
  }
  set sum_total [expr {$sum_total + $power(total,$class)}]
}
set failures {}
if {abs($sum_total - $design_total) > 1e-3 * $design_total} {
  lappend failures "instance sum [format %.4f [expr {$sum_total * 1e3}]] mW against OpenSTA's [format %.4f [expr {$design_total * 1e3}]] mW"
}
foreach class {sequential combinational clock macro pad} offset {7 11 15 19 23} {
  set theirs [lindex $design $offset]
  if {abs($power(total,$class) - $theirs) > 1e-3 * $design_total} {
    lappend failures "$class [format %.4f [expr {$power(total,$class) * 1e3}]] mW against OpenSTA's [format %.4f [expr {$theirs * 1e3}]] mW"
  }
}
if {$annotated_pct < $annotation_limit} {
  lappend failures "[format %.2f $annotated_pct]% of pins annotated, under $annotation_limit%"
}

# Report
proc mw {watts} {
  format %.3f [expr {$watts * 1e3}]
}
proc bin {name} {
  expr {[info exists ::power($name)] ? $::power($name) : 0.0}
}
set out [open $report_path w]
puts $out "Flat power of uruk_chip at typ_1p20V_25C, function mode"
puts $out "run: $run"
puts $out [format "window: %.3f ns to %.3f ns, %.3f ns, %.1f cycles of %.3f ns (run ends at %.3f ns, busy fell %d times, last at %.3f ns)" \
             [expr {$from_ps / 1e3}] [expr {$to_ps / 1e3}] [expr {$window_ps / 1e3}] \
             [expr {$window_ps / 1e3 / [get_property [get_clocks clk] period]}] [get_property [get_clocks clk] period] \
             [expr {$run_end_ps / 1e3}] $busy_falls [expr {$last_busy_fall_ps / 1e3}]]
puts $out [format "pins annotated: %d of %d (%.2f%%), %d floating outputs left to propagation, %d physical cells without Liberty" \
             $annotated $pins $annotated_pct $unconnected $physical]
puts $out ""
puts $out [format "%-34s %10s %10s %10s %10s %10s %10s" part total clock sequential combinational macro pad]
proc row {out label prefix} {
  set line [format "%-34s %10s" $label [mw [bin $prefix,total]]]
  foreach class $::classes {
    append line [format " %10s" [mw [bin $prefix,$class]]]
  }
  puts $out $line
}
set line [format "%-34s %10s" "uruk_chip, lanes flat" [mw $sum_total]]
foreach class $classes {
  append line [format " %10s" [mw $power(total,$class)]]
}
puts $out $line
puts $out [format "  internal %s mW, switching %s mW, leakage %s mW" [mw $power(total,internal)] \
             [mw $power(total,switching)] [mw $power(total,leakage)]]
puts $out ""
row $out "chip level without lanes" uruk_chip
foreach unit [lsort -unique $units_of_part(uruk_chip)] {
  row $out "  $unit" uruk_chip,$unit
}
foreach instance $lane_instances {
  set part [string map {\\ {}} $instance]
  puts $out ""
  row $out $part $part
  foreach unit [lsort -unique $units_of_part($part)] {
    row $out "  $unit" $part,$unit
  }
}
puts $out ""
puts $out "Pins without activity: [llength $unannotated]"
foreach pin [lrange $unannotated 0 19] {
  puts $out "  $pin"
}
close $out

report_activity_annotation
foreach failure $failures {
  puts "FAIL power_flat: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts [format "PASS power_flat: %s mW total, %.2f%% of pins annotated, run %s" [mw $sum_total] $annotated_pct $run]

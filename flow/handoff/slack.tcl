# Worst setup and hold slack of a chip session, over all paths and over those that cross a lane's edge

proc lane_cells {} {
  set found {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "uruk_lane"} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "slack: no uruk_lane instance in the chip"
  }
  return $found
}

proc worst_slack {delay arguments} {
  set worst ""
  foreach path_end [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "slack: no $delay path for $arguments"
  }
  return $worst
}

# A lane's input is an endpoint of the chip where the lane is a Liberty
# cell, and a pin on the way where it is linked flat.
proc report_slack {view corner out {classes {all into_lanes out_of_lanes}}} {
  set inputs {}
  set outputs {}
  foreach cell [lane_cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [get_property $pin name] ne "clk"} {
        lappend inputs $pin
      } elseif {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
  }
  set into [expr {$view eq "flat" ? "-through" : "-to"}]
  set stream [open $out w]
  puts $stream "view\tcorner\tpaths\tsetup_ns\thold_ns"
  set arguments_of [dict create all {} into_lanes [list $into $inputs] out_of_lanes [list -through $outputs]]
  foreach paths $classes {
    set arguments [dict get $arguments_of $paths]
    set setup [worst_slack max $arguments]
    set hold [worst_slack min $arguments]
    puts $stream [format "%s\t%s\t%s\t%.3f\t%.3f" $view $corner $paths $setup $hold]
    puts [format "slack: %s %s %s setup %.3f ns hold %.3f ns" $view $corner $paths $setup $hold]
  }
  close $stream
}

# Cell-area growth of a level from stage to stage: cells added, removed and resized

set level $::env(OWN_LEVEL)
set stages $::env(OWN_STAGES)
set core_area [expr {[info exists ::env(OWN_CORE_UM2)] ? $::env(OWN_CORE_UM2) : 0}]
set copies [expr {[info exists ::env(OWN_COPIES)] ? $::env(OWN_COPIES) : 1}]

# Standard cells of a database by instance name, fill, decap and taps aside
proc cells_of {path} {
  if {![file exists $path]} {
    error "area_growth: $path does not exist"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set micron [$block getDbUnitsPerMicron]
  set result [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [string match sg13g2_decap_* [$master getName]] || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    dict set result [$inst getName] [list [$master getName] \
      [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]]
  }
  odb::dbDatabase_destroy $database
  return $result
}

# Kind of an added cell from the name that its tool gave it
proc kind_of {name master} {
  foreach {pattern kind} {
    {^clk_trunk|^clk_tap|^trunk}        trunk
    {clk_trim|_trim}                    clock_trim
    {^clkbuf|^clkload|^clk_|clkbuf}     clock_tree
    {^hold\d+}                          hold
    {sram_input_buffer}                 sram_input
    {^ANTENNA|lane_diode|antenna}       antenna
    {^place\d+|^rebuffer|^split|^wire\d+|^fanout|^max_|^input\d+|^output\d+|^buffer} repair
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  if {[string match sg13g2_dlygate* $master]} {
    return hold
  }
  if {[string match *tie* $master]} {
    return tie
  }
  return other
}

set previous {}
set previous_stage {}
set rows {}
foreach stage $stages {
  set path [lindex $stage 1]
  set current [cells_of $path]
  set total 0.0
  dict for {name entry} $current {
    set total [expr {$total + [lindex $entry 1]}]
  }
  if {$previous ne {}} {
    set added [dict create]
    set removed 0.0
    set resized 0.0
    dict for {name entry} $current {
      if {![dict exists $previous $name]} {
        set kind [kind_of $name [lindex $entry 0]]
        dict set added $kind [expr {([dict exists $added $kind] ? [dict get $added $kind] : 0.0) + [lindex $entry 1]}]
      } else {
        set resized [expr {$resized + [lindex $entry 1] - [lindex [dict get $previous $name] 1]}]
      }
    }
    dict for {name entry} $previous {
      if {![dict exists $current $name]} {
        set removed [expr {$removed - [lindex $entry 1]}]
      }
    }
    dict for {kind area} $added {
      lappend rows [list $previous_stage [lindex $stage 0] "added $kind" $area]
    }
    lappend rows [list $previous_stage [lindex $stage 0] resized $resized]
    lappend rows [list $previous_stage [lindex $stage 0] removed $removed]
  }
  puts [format "%s %-14s %8d cells %10.0f um2" $level [lindex $stage 0] [dict size $current] $total]
  set previous $current
  set previous_stage [lindex $stage 0]
}

puts "level\tfrom\tto\tcause\tum2\tcopies\tpoints_of_core"
foreach row $rows {
  lassign $row from to cause area
  set points [expr {$core_area > 0 ? 100.0 * $copies * $area / $core_area : 0.0}]
  if {abs($area) >= 0.5} {
    puts [format "%s\t%s\t%s\t%s\t%.0f\t%d\t%.3f" $level $from $to $cause $area $copies $points]
  }
}

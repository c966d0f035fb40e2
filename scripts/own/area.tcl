# Hold-buffer share of the standard-cell area and flat utilization of a level's database

set path [expr {[info exists ::env(OWN_DB)] ? $::env(OWN_DB) : "build/lane/final.odb"}]
set lane_path [expr {[info exists ::env(OWN_LANE_DB)] ? $::env(OWN_LANE_DB) : "build/lane/final.odb"}]
set lane_name [expr {[info exists ::env(OWN_LANE_NAME)] ? $::env(OWN_LANE_NAME) : "uruk_lane"}]
set chip_name [expr {[info exists ::env(OWN_CHIP_NAME)] ? $::env(OWN_CHIP_NAME) : "uruk_chip"}]
set out [expr {[info exists ::env(OWN_OUT)] ? $::env(OWN_OUT) : "build/own/area"}]
set hold_limit 8.0
set utilization_target 53.0

if {![file exists $path]} {
  error "area: $path does not exist"
}
read_db $path
set block [ord::get_db_block]
set level [$block getName]

proc area_of {master} {
  expr {double([$master getWidth]) * [$master getHeight] / 1e6}
}

# Cells, hold buffers and macros of one block. Fill and decap cells count
# in neither the cells nor the hold buffers; antenna diodes count as cells,
# as in sign-off's cell area. A hold buffer is
# a cell that the resizer's hold repair named hold<N>, or a delay cell,
# which serves nothing else.
proc content {block} {
  set micron [$block getDbUnitsPerMicron]
  set result [dict create cells 0 cell_area 0.0 holds 0 hold_area 0.0 sram_area 0.0 lanes {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      if {[$master getName] eq $::lane_name} {
        dict lappend result lanes [$inst getName]
      } else {
        dict set result sram_area [expr {[dict get $result sram_area] + $area}]
      }
      continue
    }
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [string match sg13g2_decap_* [$master getName]]} {
      continue
    }
    dict incr result cells
    dict set result cell_area [expr {[dict get $result cell_area] + $area}]
    if {[regexp {^hold\d+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
      dict incr result holds
      dict set result hold_area [expr {[dict get $result hold_area] + $area}]
    }
  }
  set core [$block getCoreArea]
  dict set result core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  return $result
}

set own [content $block]
set lanes [llength [dict get $own lanes]]
if {[info exists ::env(OWN_LANE_COUNT)] && $level eq $chip_name && $lanes != $::env(OWN_LANE_COUNT)} {
  error "area: $level holds $lanes $lane_name instances, not $::env(OWN_LANE_COUNT)"
}
set failures 0
set figures {}

# Lanes count flat, by their own cells, hold buffers and bank.
set cells [dict get $own cells]
set cell_area [dict get $own cell_area]
set holds [dict get $own holds]
set hold_area [dict get $own hold_area]
set sram_area [dict get $own sram_area]
if {$lanes} {
  if {![file exists $lane_path]} {
    error "area: $level holds $lanes lanes, and the lane database $lane_path does not exist"
  }
  set lane_database [odb::dbDatabase_create]
  odb::read_db $lane_database $lane_path
  set lane [content [[$lane_database getChip] getBlock]]
  set cells [expr {$cells + $lanes * [dict get $lane cells]}]
  set cell_area [expr {$cell_area + $lanes * [dict get $lane cell_area]}]
  set holds [expr {$holds + $lanes * [dict get $lane holds]}]
  set hold_area [expr {$hold_area + $lanes * [dict get $lane hold_area]}]
  set sram_area [expr {$sram_area + $lanes * [dict get $lane sram_area]}]
  puts [format "area: %d lanes from %s, %d cells and %.0f um2 each" $lanes $lane_path \
    [dict get $lane cells] [dict get $lane cell_area]]
}
if {$cell_area <= 0.0} {
  error "area: $path holds no standard cells"
}

# Hold buffers
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$hold_pct < $hold_limit ? "PASS" : "FAIL"}]
if {$verdict ne "PASS"} {
  incr failures
}
puts [format "%s hold_buffers %s: %.2f%% of the standard-cell area (%d cells, %.0f um2 of %.0f um2 in %d cells), under %.0f%%" \
  $verdict $level $hold_pct $holds $hold_area $cell_area $cells $hold_limit]
lappend figures [format "hold_buffer_pct\t%.2f" $hold_pct] [format "hold_buffer_um2\t%.0f" $hold_area] \
  [format "cell_um2\t%.0f" $cell_area]

# Utilization
# The target counts cells and SRAMs flat over the chip's core. A lane's own
# core is only reported, since its outline is set by the chip's floorplan.
set utilization [expr {100.0 * ($cell_area + $sram_area) / [dict get $own core_area]}]
lappend figures [format "utilization_pct\t%.1f" $utilization]
if {$level eq $chip_name} {
  set verdict [expr {$utilization <= $utilization_target ? "PASS" : "FAIL"}]
  if {$verdict ne "PASS"} {
    incr failures
  }
  puts [format "%s utilization %s: %.1f%% flat (%.0f um2 of cells and %.0f um2 of SRAM over %.0f um2 of core), target %.0f%%" \
    $verdict $level $utilization $cell_area $sram_area [dict get $own core_area] $utilization_target]
} else {
  puts [format "NOTE utilization %s: %.1f%% of its own core (%.0f um2 of cells and %.0f um2 of SRAM over %.0f um2); the %.0f%% target is judged flat on the chip" \
    $level $utilization $cell_area $sram_area [dict get $own core_area] $utilization_target]
}

file mkdir $out
set stream [open $out/$level.tsv w]
puts $stream "figure\tvalue"
puts $stream [join $figures "\n"]
close $stream

if {$failures} {
  error "area: $failures targets missed in $level"
}

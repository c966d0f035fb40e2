# Metal fill squares into a copy of a routed database, as the wires of a grounded net

set source $::env(OWN_FILL_SOURCE)
set shapes $::env(OWN_FILL_SHAPES)
set target $::env(OWN_FILL_TARGET)
set lane_name [expr {[info exists ::env(OWN_LANE_NAME)] ? $::env(OWN_LANE_NAME) : "uruk_lane"}]
foreach path [list $source $shapes] {
  if {![file exists $path]} {
    error "fill insert: $path does not exist"
  }
}
read_db $source
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The fill floats. Tied to ground here, each square couples a wire straight
# to ground rather than in series with its other neighbours, so what the
# extractor adds bounds what the floating fill adds from above.
if {[$block findNet FILL] ne "NULL"} {
  error "fill insert: $source already has a net FILL"
}
set net [odb::dbNet_create $block FILL]
$net setSpecial
$net setSigType GROUND
set swire [odb::dbSWire_create $net ROUTED]

set stream [open $shapes]
set layers {}
set expected {}
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  set fields [split $line]
  if {[llength $fields] != 5} {
    error "fill insert: $shapes line $line_number is not a layer and a box: $line"
  }
  lassign $fields name x1 y1 x2 y2
  if {$name eq "lane"} {
    continue
  }
  if {![dict exists $layers $name]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "fill insert: no layer $name in the technology"
    }
    dict set layers $name $layer
  }
  odb::dbSBox_create $swire [dict get $layers $name] $x1 $y1 $x2 $y2 FILLWIRE
  dict incr expected $name
}
close $stream

# Every square read must be in the database
source scripts/own/fill_count.tcl
set counted [fill_count $block]
foreach name [lsort [dict keys $expected]] {
  set found [expr {[dict exists $counted $name] ? [dict get $counted $name] : 0}]
  puts "FILL_INSERTED $name [dict get $expected $name] read, $found in the database"
  if {$found != [dict get $expected $name]} {
    error "fill insert: $name has $found squares in the database against [dict get $expected $name] read"
  }
}
if {![dict size $expected]} {
  error "fill insert: $shapes holds no fill square"
}

# Lane instances by the lower left corner of their outline, which names
# their fill files
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_name} {
    set outline [$inst getBBox]
    puts "FILL_LANE [$outline xMin]_[$outline yMin] [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  }
}
write_db $target

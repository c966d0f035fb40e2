# The routed chip with one signal net climbing from Metal5 to a 10 um wire on TopMetal1, a bad input for the layer check
read_db build/chip/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]
set via [lsearch -inline -exact -index 1 [lmap via [$tech getVias] {
    list $via [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}] Metal5]
set via [lindex $via 0]

# The first signal net in name order that reaches Metal5
set decoder [odb::dbWireDecoder]
set found ""
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT && [$decoder getLayer] eq $metal5} {
            set found $net
            lassign [$decoder getPoint] x y
            break
        }
    }
    if {$found ne ""} break
}
if {$found eq "" || $via eq "" || [$via getTopLayer] ne $top_metal1} {
    error "bad_layers: no Metal5 point or no TopVia1 via to build on"
}

set encoder [odb::dbWireEncoder]
$encoder append [$found getWire]
$encoder newPath $metal5 ROUTED
$encoder addPoint $x $y
$encoder addTechVia $via
$encoder addPoint [expr {$x + [ord::microns_to_dbu 10.0]}] $y
$encoder end
puts "bad_layers: [$found getName] climbs to TopMetal1 by [$via getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
write_db build/own/bad/chip_top_metal.odb

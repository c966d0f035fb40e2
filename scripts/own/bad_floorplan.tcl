# The placed chip with one forward-metric SRAM turned R180 in its place, a bad input for the floorplan check
read_db build/chip/placed.odb
set block [ord::get_db_block]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
    set inst
}]]
if {![llength $srams]} {
    error "bad_floorplan: no forward-metric SRAM in build/chip/placed.odb"
}
set sram [lindex $srams 0]
set box [$sram getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$sram getPlacementStatus]
$sram setPlacementStatus PLACED
$sram setOrient R180
$sram setLocation $x $y
$sram setPlacementStatus $status
set box [$sram getBBox]
puts "bad_floorplan: [$sram getName] turned [$sram getOrient] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] um"
write_db build/own/bad/chip_turned.odb

# Bad input for the derivative's floorplan check (x4-chip-check-bad): the
# placed chip with the pin of port clk put back on TopMetal2 in the same box
# of its bond pad, as place_io_terminals leaves it. The check's
# routing_layers verdict must then fail.
#
# Environment: IN_DB (the placed chip), OUT_DB (the copy to write)

read_db $::env(IN_DB)
set block [ord::get_db_block]
set bterm [$block findBTerm clk]
if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
    error "bad_port: no port clk with one pin in $::env(IN_DB)"
}
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set status [$bpin getPlacementStatus]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer TopMetal2] {*}$rect
$bpin setPlacementStatus $status
write_db $::env(OUT_DB)

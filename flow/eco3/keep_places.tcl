# Start cells keep their places: a start cell that a repair gave a larger
# master stays where it was if the larger cell fits there beside the other
# start cells, macros and the row's end, and gets its own master back
# otherwise. Legalization then moves only the ECO's own cells. (The first
# timing rounds let detailed_placement move eight upsized start cells by a
# row or a few sites, which [frozen] placement counts.)

# places: instance name -> {master x y orient} before the repair, of every
# cell that legalization holds; starts: the same for the start cells
proc eco3_keep_start_places {block places starts} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
    }

    # Fixed footprints by row origin: start cells and macros, fillers aside
    set taken [dict create]
    set grown {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        if {![dict exists $places $name]} {
            continue
        }
        lassign [dict get $places $name] old_master x y orient
        if {[$master getName] ne $old_master} {
            if {[dict exists $starts $name]} {
                lappend grown $inst
            }
            continue
        }
        if {![$master isBlock]} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] $name]
        }
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }

    set kept 0
    set restored {}
    foreach inst $grown {
        set name [$inst getName]
        lassign [dict get $places $name] old_master x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        set box [$inst getBBox]
        set fits 0
        foreach row $rows {
            lassign $row row_y row_x0 row_x1
            if {$row_y == [$box yMin] && [$box xMin] >= $row_x0 && [$box xMax] <= $row_x1} {
                set fits 1
            }
        }
        if {$fits && [dict exists $taken [$box yMin]]} {
            foreach other [dict get $taken [$box yMin]] {
                lassign $other x0 x1 other_name
                if {$x0 < [$box xMax] && $x1 > [$box xMin]} {
                    set fits 0
                    break
                }
            }
        }
        foreach macro $macros {
            if {[$macro xMin] < [$box xMax] && [$macro xMax] > [$box xMin]
                    && [$macro yMin] < [$box yMax] && [$macro yMax] > [$box yMin]} {
                set fits 0
            }
        }
        if {$fits} {
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] $name]
            incr kept
        } else {
            $inst swapMaster [[ord::get_db] findMaster $old_master]
            $inst setOrient $orient
            $inst setLocation $x $y
            lappend restored $name
        }
    }
    puts "ECO places: $kept resized start cells kept in place, [llength $restored] given their masters back: $restored"
    return $restored
}

# Start cells with less than min_gap (dbu) of free row to their right, up
# to the next held cell, macro or the row's end, which no larger master
# would fit
proc eco3_crowded_start_cells {block places starts min_gap} {
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMax] [$box xMax] ""]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $places $name] && ![$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {![$master isBlock]} {
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
            continue
        }
        foreach row_y [dict keys $rows] {
            if {$row_y >= [$box yMin] && $row_y < [$box yMax]} {
                dict lappend rows $row_y [list [$box xMin] [$box xMax] $name]
            }
        }
    }
    set crowded {}
    dict for {row_y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        for {set i 0} {$i < [llength $cells] - 1} {incr i} {
            lassign [lindex $cells $i] x0 x1 name
            set next_x0 [lindex [lindex $cells [expr {$i + 1}]] 0]
            if {$name ne "" && [dict exists $starts $name] && $next_x0 - $x1 < $min_gap} {
                lappend crowded $name
            }
        }
    }
    return $crowded
}

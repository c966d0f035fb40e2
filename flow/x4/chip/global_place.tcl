# Chip global placement and the two scan chains, stitched by location

source flow/common/views.tcl
source flow/common/repair.tcl
source flow/common/stage_report.tcl
source flow/x4/chip/setup.tcl
source flow/x4/chip/pads.tcl

chip_read_libs
read_db build/x4/chip/grid.odb
chip_read_constraints
set_kit_wire_rc
set_kit_dont_use
chip_set_routing
set block [ord::get_db_block]

# Four-way sum registers at the centre of the cross
# The lanes' partial outputs leave their port edges up to 1.9 mm apart,
# lanes 0 and 1 north of the horizontal arm and lanes 2 and 3 south of it.
# Placed freely on the RTL of commit 3e31ccc, the phase loop's sum of the
# four filter partials stood by the northern pins and its rounding by the
# southern ones, and its path took 1.3 ns of wire (-1.64 ns). The registers that take the partials of
# the filter output and of x^H u therefore stand fixed at the centre of the
# cross during global placement, bit k of the four lanes side by side on
# every other row, so that the sums are built around them and the long
# wires fall on the lane-to-register paths, which have a whole cycle.
# Legalization is free to move them afterwards.
set anchors {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    if {[regexp {^u_phase_loop\.partial_(re|im)\\?\[(\d+)\\?\]} $name -> part index]} {
        lappend anchors [list [expr {$part eq "re" ? 0 : 1}] [expr {$index % 33}] [expr {$index / 33}] $inst]
    } elseif {[regexp {^u_reciprocal\.xhu\\?\[(\d+)\\?\]} $name -> index]} {
        lappend anchors [list 2 [expr {$index % 34}] [expr {$index / 34}] $inst]
    }
}
set expected [expr {4 * (33 + 33 + 34)}]
if {[llength $anchors] != $expected} {
    error "global_place: [llength $anchors] four-way sum registers, not $expected"
}
set anchors [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $anchors]]]

set lanes_by_name [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "uruk_lane_x4"} continue
    set inst
}]]
set north_west [[lindex $lanes_by_name 0] getBBox]
set south_east [[lindex $lanes_by_name 3] getBBox]
set centre_x [expr {([$north_west xMax] + [$south_east xMin]) / 2}]
set centre_y [expr {([$north_west yMin] + [$south_east yMax]) / 2}]
set core [$block getCoreArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set flop_width [[[lindex [lindex $anchors 0] 3] getMaster] getWidth]
set per_row 12
set pitch_x [expr {2 * $flop_width}]
set rows [expr {([llength $anchors] + $per_row - 1) / $per_row}]
set left [expr {$centre_x - $per_row * $pitch_x / 2}]
set bottom [expr {$centre_y - $rows * $row}]
set left [expr {[$core xMin] + ($left - [$core xMin]) / $site * $site}]
set bottom [expr {[$core yMin] + ($bottom - [$core yMin]) / (2 * $row) * 2 * $row}]
set position 0
foreach anchor $anchors {
    set inst [lindex $anchor 3]
    $inst setLocation [expr {$left + ($position % $per_row) * $pitch_x}] [expr {$bottom + ($position / $per_row) * 2 * $row}]
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    incr position
}
puts [format "Four-way sum registers at the centre of the cross: %d, around (%.1f, %.1f)" \
    [llength $anchors] [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]

# Placement
# The pads and their terminals are fixed, so one timing- and routing-driven
# pass places the cells.
set density 0.62
global_placement -density $density -timing_driven -routability_driven
foreach anchor $anchors {
    [lindex $anchor 3] setPlacementStatus PLACED
}
share_ties sg13g2_tiehi 40.0
share_ties sg13g2_tielo 40.0

# Scan chains
# Chain k runs from scan_in[k] through half of the chip's flops and then
# through the segments of the lanes numbered k modulo 2 to scan_out[k]. The
# western half of the flops goes to chain 0 and lane 0 in the northwest,
# the eastern half to chain 1 and lane 1 in the northeast. Within a half the
# flops are taken in bands of two rows that run west to east and back,
# south to north.
proc flop_order {flops} {
    set band [expr {2 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc west_to_east {flops} {
    set keyed [lmap inst $flops { list [lindex [$inst getLocation] 0] $inst }]
    lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }
}

# A flop clocked through an inverter captures on the falling edge. It goes
# to the front of its chain, so that no falling-edge flop takes its data
# from a rising-edge flop in the same cycle.
proc falling_edge {inst} {
    set clock [[$inst findITerm CLK] getNet]
    foreach iterm [$clock getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A synchronizer's first stage is followed by its own second stage, so that
# it feeds no other flop, and no chain ends on it.
proc second_stage {inst} {
    if {![string match {*.stage1$*} [$inst getName]]} {
        return ""
    }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            return [$iterm getInst]
        }
    }
    error "scan: no second stage after [$inst getName]"
}

proc chain_order {flops} {
    set seconds {}
    foreach inst $flops {
        set second [second_stage $inst]
        if {$second ne ""} {
            dict set seconds $inst $second
        }
    }
    set followers [dict values $seconds]
    set falling {}
    set rising {}
    foreach inst $flops {
        if {$inst in $followers} {
            continue
        }
        set group [expr {[falling_edge $inst] ? "falling" : "rising"}]
        lappend $group $inst
        if {[dict exists $seconds $inst]} {
            lappend $group [dict get $seconds $inst]
        }
    }
    concat $falling $rising
}

# The RTL ties the chain ends (scan_out and the lanes' scan_in) until the
# flow stitches them: each such pin leaves its tie net for the chain, and a
# tie cell that keeps no load goes.
proc join_chain {iterm_or_bterm net} {
    set tied [$iterm_or_bterm getNet]
    $iterm_or_bterm disconnect
    $iterm_or_bterm connect $net
    if {$tied eq "NULL"} {
        return
    }
    set loads 0
    foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads || [llength [$tied getBTerms]]} {
        return
    }
    foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            error "scan: [$iterm getName] was driven by [$inst getName], not by a tie cell"
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $tied
}

proc net_of {iterm name} {
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    $iterm getNet
}

set flops [lmap inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set inst
}]
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "uruk_lane_x4"} continue
    set inst
}]]

# Second stages of synchronizers follow their first stage into its half.
set seconds {}
foreach inst $flops {
    set second [second_stage $inst]
    if {$second ne ""} {
        lappend seconds $second
    }
}
set sorted [west_to_east [lmap inst $flops {
    if {$inst in $seconds} continue
    set inst
}]]
set half [expr {[llength $sorted] / 2}]
set segments [list [flop_order [lrange $sorted 0 [expr {$half - 1}]]] [flop_order [lrange $sorted $half end]]]

foreach chain {0 1} {
    set pad_in [chip_pad_of_port scan_in\[$chain\]]
    set previous [net_of [$pad_in findITerm p2c] scan_in_core_$chain]
    set segment [chain_order [lindex $segments $chain]]
    foreach inst $segment {
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] [$inst getName]_scan]
    }
    set names {}
    foreach lane [lrange $lanes $chain end] {
        if {[lsearch $lanes $lane] % 2 != $chain} continue
        join_chain [$lane findITerm scan_in] $previous
        set previous [net_of [$lane findITerm scan_out] [$lane getName]_scan_out]
        lappend names [$lane getName]
    }
    join_chain [[chip_pad_of_port scan_out\[$chain\]] findITerm c2p] $previous
    puts "Scan chain $chain: [llength $segment] chip flops, then $names"
}

global_connect
chip_check_supplies
chip_check_macros
chip_check_constraints
estimate_parasitics -placement
chip_report_stage global_place
write_db build/x4/chip/global_place.odb

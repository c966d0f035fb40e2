# Chip global placement and the two scan chains, stitched by location

source flow/common/views.tcl
source flow/common/repair.tcl
source flow/common/stage_report.tcl
source flow/chip/setup.tcl
source flow/chip/pads.tcl

chip_read_libs
read_db build/chip/grid.odb
chip_read_constraints
set_kit_wire_rc
set_kit_dont_use
chip_set_routing
set block [ord::get_db_block]

# Placement
# The pads and their terminals are fixed, so one timing- and routing-driven
# pass places the cells.
set density 0.62
global_placement -density $density -timing_driven -routability_driven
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
    if {[[$inst getMaster] getName] ne "uruk_lane"} continue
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
write_db build/chip/global_place.odb

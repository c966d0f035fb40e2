# Holds the placed x4 chip to its floorplan and scan targets (openroad -exit flow/x4/chip/check_floorplan.tcl)
#
# CHECK_DB names the chip database (build/x4/chip/placed.odb) and LANE_DB the
# lane's (build/x4/lane/cts.odb), whose cells count in the flat utilization
# and whose scan flops in the chain lengths.

source flow/x4/chip/pads.tcl

set chip_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/x4/chip/placed.odb"}]
set lane_db [expr {[info exists ::env(LANE_DB)] ? $::env(LANE_DB) : "build/x4/lane/cts.odb"}]
read_db $chip_db
set block [ord::get_db_block]
set failures 0

proc verdict {name faults detail} {
    if {[llength $faults]} {
        puts "FAIL $name: [llength $faults] faults"
        foreach fault [lrange $faults 0 19] {
            puts "     $fault"
        }
        incr ::failures
    } else {
        puts "PASS $name: $detail"
    }
}

proc microns {value} { ord::dbu_to_microns $value }

# A net seen through the buffers and delay cells that repair puts on it
proc source_net {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# The loads of a net, and of the buffers and delay cells on it
proc load_terms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            lappend loads {*}[load_terms [[$inst findITerm X] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc area_of {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc instances_of {master_name} {
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set inst
    }]
}

# Utilization
# The specification's 53% counts standard cells and SRAMs flat over the
# core, so each lane counts with its own cells and bank, not its outline.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set lane_outline 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
        set cell_area [expr {$cell_area + [area_of $master]}]
    } elseif {[$master isBlock] && [$master getName] eq "uruk_lane_x4"} {
        set lane_outline [expr {$lane_outline + [area_of $master]}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
    }
}
set faults {}
set lanes [instances_of uruk_lane_x4]
if {![file exists $lane_db]} {
    lappend faults "no lane database $lane_db to count the lanes flat"
    set lane_content 0.0
    set lane_flops 0
} else {
    set lane_database [odb::dbDatabase_create]
    odb::read_db $lane_database $lane_db
    set lane_content 0.0
    set lane_flops 0
    foreach inst [[[$lane_database getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] || [$master isBlock]} {
            set lane_content [expr {$lane_content + [area_of $master]}]
        }
        if {[$inst findITerm SCD] ne "NULL"} {
            incr lane_flops
        }
    }
}
set flat [expr {100.0 * ($cell_area + $macro_area + [llength $lanes] * $lane_content) / $core_area}]
set blocks [expr {100.0 * ($cell_area + $macro_area + $lane_outline) / $core_area}]
set target 53.0
if {$flat > $target} {
    lappend faults [format "flat utilization %.1f%% is above the %.0f%% that sized the core" $flat $target]
}
verdict utilization $faults [format "%.1f%% flat (%.1f%% with the lanes as blocks), target %.0f%%" $flat $blocks $target]

# Keep-outs
# No standard cell stands within 10 um of an SRAM or lane, where the pin
# edges need their routing channel.
set keep_out [ord::microns_to_dbu 10.0]
set faults {}
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $keep_out}]
    set y0 [expr {[$box yMin] - $keep_out}]
    set x1 [expr {[$box xMax] + $keep_out}]
    set y1 [expr {[$box yMax] + $keep_out}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend faults "[$inst getName] lies within 10 um of [$macro getName]"
        }
    }
}
verdict keep_outs $faults "no cell within 10 um of the [llength $macros] macros"

# Pads
# Every pad stands on its edge in the order of the interface
# specification, from the southwest corner east and north, and from the
# northwest and southeast corners on the north and east edges.
set faults {}
set die [$block getDieArea]
set order [chip_pad_order doc/interface.rst]
foreach edge {south west north east} {
    set previous -1
    set position 0
    foreach name [dict get $order $edge] {
        incr position
        if {[dict exists $chip_supply_masters $name]} {
            set candidates [instances_of [dict get $chip_supply_masters $name]]
        } else {
            set candidates [list [chip_pad_of_port $name]]
        }
        # The pad of this kind nearest to the slot, which must lie past the
        # previous pad of the edge
        set found ""
        foreach pad $candidates {
            set box [$pad getBBox]
            switch $edge {
                south { set on [expr {[$box yMin] < [$die yMin] + [ord::microns_to_dbu 400]}]; set along [$box xMin] }
                north { set on [expr {[$box yMax] > [$die yMax] - [ord::microns_to_dbu 400]}]; set along [$box xMin] }
                west { set on [expr {[$box xMin] < [$die xMin] + [ord::microns_to_dbu 400]}]; set along [$box yMin] }
                east { set on [expr {[$box xMax] > [$die xMax] - [ord::microns_to_dbu 400]}]; set along [$box yMin] }
            }
            if {!$on || $along <= $previous} continue
            if {$found eq "" || $along < $found_along} {
                set found $pad
                set found_along $along
            }
        }
        if {$found eq ""} {
            lappend faults "$edge pad $position ($name) is not on the $edge edge after the pad before it"
            continue
        }
        set previous $found_along
        set taken($found) 1
    }
}
set pads [lmap inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    set inst
}]
foreach pad $pads {
    if {![info exists taken($pad)]} {
        lappend faults "[$pad getName] has no place in the package order"
    }
}
verdict pad_order $faults "[llength $pads] pads in the package order on their edges"

# Macros
# The side of a macro that its signal pins face, from the pins as placed
proc pin_side {inst} {
    set box [$inst getBBox]
    set sums {0 0}
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        lset sums 0 [expr {[lindex $sums 0] + ([$pin xMin] + [$pin xMax]) / 2.0}]
        lset sums 1 [expr {[lindex $sums 1] + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set x [expr {([lindex $sums 0] / $count - [$box xMin]) / [$box getDX]}]
    set y [expr {([lindex $sums 1] / $count - [$box yMin]) / [$box getDY]}]
    set distances [list south $y north [expr {1 - $y}] west $x east [expr {1 - $x}]]
    lindex [lsort -real -stride 2 -index 1 $distances] 0
}

# The side of a lane that holds its bank: the lane as drawn has it on its
# north edge
proc bank_side {inst} {
    switch [$inst getOrient] {
        R0 - MY { return north }
        R180 - MX { return south }
    }
    return none
}

# Where the plan puts each macro. The lanes take the corners, lane 0 in the
# northwest (MY), lane 1 in the northeast (R0), lane 2 in the southwest
# (R180) and lane 3 in the southeast (MX), so that every bank lies on the
# outer north or south edge, every port edge faces the vertical arm of the
# cross and every clk pin ends its port edge next to the horizontal arm.
# The SRAMs stand in the horizontal arm between the lanes: the sample pair
# in the west half, the forward-metric and LLR pairs in the east half,
# each pair upright and facing its pin channel (the lower macro's pins
# north, the upper's south), the LLR pair's pins south.
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set faults {}
if {[llength $lanes] != 4} {
    lappend faults "the plan has four lanes, the chip [llength $lanes]"
}
set placed 0
set arm_detail ""
if {[llength $lanes] == 4} {
    set corners {{north west east MY} {north east west R0} {south west east R180} {south east west MX}}
    foreach lane $lanes expected $corners {
        lassign $expected band half side orientation
        set name [$lane getName]
        set box [$lane getBBox]
        set middle_x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2 - $core_x}]
        set middle_y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2 - $core_y}]
        if {($band eq "north" && $middle_y < $core_height / 2) || ($band eq "south" && $middle_y > $core_height / 2)
            || ($half eq "west" && $middle_x > $core_width / 2) || ($half eq "east" && $middle_x < $core_width / 2)} {
            lappend faults "$name is not in the $band$half corner"
        }
        if {[$lane getOrient] ne $orientation} {
            lappend faults "$name is turned [$lane getOrient], not $orientation"
        }
        if {[bank_side $lane] ne $band} {
            lappend faults "$name has its bank on the [bank_side $lane] edge, not the $band edge"
        }
        set facing [pin_side $lane]
        if {$facing ne $side} {
            lappend faults "$name has its ports facing $facing, not $side"
        }
        set clock [[$lane findITerm clk] getBBox]
        set clock_y [microns [expr {([$clock yMin] + [$clock yMax]) / 2}]]
        set inner_edge [expr {$band eq "north" ? [microns [$box yMin]] : [microns [$box yMax]]}]
        if {abs($clock_y - $inner_edge) > 50.0} {
            lappend faults [format "%s has its clk pin %.1f um from its edge on the horizontal arm" $name [expr {abs($clock_y - $inner_edge)}]]
        }
        incr placed
    }

    # The cross: the arms between the lanes' inner edges, and its centre,
    # where the arms meet, with no macro in it
    lassign $lanes lane0 lane1 lane2 lane3
    set arm_west [microns [expr {max([[$lane0 getBBox] xMax], [[$lane2 getBBox] xMax])}]]
    set arm_east [microns [expr {min([[$lane1 getBBox] xMin], [[$lane3 getBBox] xMin])}]]
    set arm_south [microns [expr {max([[$lane2 getBBox] yMax], [[$lane3 getBBox] yMax])}]]
    set arm_north [microns [expr {min([[$lane0 getBBox] yMin], [[$lane1 getBBox] yMin])}]]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[microns [$box xMin]] < $arm_east && [microns [$box xMax]] > $arm_west
            && [microns [$box yMin]] < $arm_north && [microns [$box yMax]] > $arm_south} {
            lappend faults "[$inst getName] stands in the centre of the cross"
        }
    }

    # Lane 2 keeps a channel to the core's south and west edges for the
    # clock trunk and the south-edge sample pads.
    set box [$lane2 getBBox]
    set south_gap [microns [expr {[$box yMin] - [$core yMin]}]]
    set west_gap [microns [expr {[$box xMin] - [$core xMin]}]]
    if {$south_gap < 40.0 || $west_gap < 40.0} {
        lappend faults [format "lane 2 leaves %.1f um to the south edge and %.1f um to the west edge, under 40 um" $south_gap $west_gap]
    }
    set arm_detail [format ", arms %.1f um wide and %.1f um high, lane 2 %.1f um from the south and %.1f um from the west edge" \
        [expr {$arm_east - $arm_west}] [expr {$arm_north - $arm_south}] $south_gap $west_gap]

    # SRAMs in the horizontal arm, each pair stacked about its channel
    set middle [expr {($arm_west + $arm_east) / 2}]
    foreach {master half pair} {RM_IHPSG13_1P_512x64_c2_bm_bist west stacked RM_IHPSG13_1P_256x64_c2_bm_bist east stacked
        RM_IHPSG13_1P_512x16_c2_bm_bist east side} {
        set pair_insts [instances_of $master]
        if {[llength $pair_insts] != 2} {
            lappend faults "[llength $pair_insts] instances of $master, not 2"
            continue
        }
        set by_height [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $pair_insts]
        foreach inst $by_height position {lower upper} {
            set name [$inst getName]
            set box [$inst getBBox]
            set middle_x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
            if {[microns [$box yMin]] < $arm_south || [microns [$box yMax]] > $arm_north} {
                lappend faults "$name is not in the horizontal arm"
            }
            if {($half eq "west" && $middle_x > $middle) || ($half eq "east" && $middle_x < $middle)} {
                lappend faults "$name is not in the $half half of the arm"
            }
            if {$pair eq "stacked"} {
                set side [expr {$position eq "lower" ? "north" : "south"}]
            } else {
                set side south
            }
            set orientations [expr {$side eq "north" ? {MX R180} : {R0 MY}}]
            if {[$inst getOrient] ni $orientations} {
                lappend faults "$name is turned [$inst getOrient], not [join $orientations { or }]"
            }
            set facing [pin_side $inst]
            if {$facing ne $side} {
                lappend faults "$name has its pins facing $facing, not $side"
            }
            incr placed
        }
        if {$pair eq "stacked"} {
            lassign $by_height lower upper
            if {[[$lower getBBox] xMin] != [[$upper getBBox] xMin] || [[$lower getBBox] yMax] >= [[$upper getBBox] yMin]} {
                lappend faults "[$lower getName] and [$upper getName] are not stacked one above the other"
            }
        }
    }
}
verdict macros $faults "$placed macros in their places, upright, pins facing their channels and the cross$arm_detail"

# Scan chains
# Chain k runs from scan_in[k] through chip flops and the lanes numbered k
# modulo 2 to scan_out[k]. Every scan flop is on one chain, shifts on
# scan_en, and a synchronizer's first stage is followed by its own second
# stage, so no chain ends on one. Falling-edge flops (clocked through an
# inverter) lead their chain, so that none takes a rising-edge flop's data
# in the same shift cycle.
proc falling_edge {inst} {
    set clock [[$inst findITerm CLK] getNet]
    set driver [$clock getFirstOutput]
    expr {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]}
}

set faults {}
set scan_enable [[[chip_pad_of_port scan_en] findITerm p2c] getNet]
set flops [lmap inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set inst
}]
foreach inst $flops {
    if {[source_net [[$inst findITerm SCE] getNet]] ne $scan_enable} {
        lappend faults "[$inst getName] does not shift on scan_en"
    }
}
set lengths {}
foreach chain {0 1} {
    set net [[[chip_pad_of_port scan_in\[$chain\]] findITerm p2c] getNet]
    set end [[chip_pad_of_port scan_out\[$chain\]] findITerm c2p]
    set length 0
    set rising_seen 0
    set chain_lanes {}
    set last ""
    while {1} {
        if {$net eq "NULL"} {
            lappend faults "chain $chain stops after $length flops: not stitched"
            break
        }
        set next {}
        foreach iterm [load_terms $net] {
            set pin [[$iterm getMTerm] getName]
            set owner [[[$iterm getInst] getMaster] getName]
            if {$pin eq "SCD" || ($owner eq "uruk_lane_x4" && $pin eq "scan_in") || $iterm eq $end} {
                lappend next $iterm
            }
        }
        if {[llength $next] != 1} {
            lappend faults "chain $chain branches or stops after $length flops ([llength $next] scan loads on [$net getName])"
            break
        }
        set iterm [lindex $next 0]
        if {$iterm eq $end} {
            if {$last ne "" && [string match {*.stage1$*} [$last getName]]} {
                lappend faults "chain $chain ends on a synchronizer's first stage, [$last getName]"
            }
            break
        }
        set inst [$iterm getInst]
        if {[info exists on_chain($inst)]} {
            lappend faults "chain $chain meets [$inst getName] twice"
            break
        }
        set on_chain($inst) $chain
        if {$last ne "" && [string match {*.stage1$*} [$last getName]]
            && [source_net [[$inst findITerm D] getNet]] ne [[$last findITerm Q] getNet]} {
            lappend faults "[$last getName] is followed by [$inst getName], not by its second stage"
        }
        if {[[$inst getMaster] getName] eq "uruk_lane_x4"} {
            lappend chain_lanes [lsearch $lanes $inst]
            set net [[$inst findITerm scan_out] getNet]
            set last $inst
            continue
        }
        if {[falling_edge $inst]} {
            if {$rising_seen} {
                lappend faults "[$inst getName] captures on the falling edge behind rising-edge flops of chain $chain"
            }
        } else {
            set rising_seen 1
        }
        incr length
        set last $inst
        set net [[$inst findITerm Q] getNet]
    }
    set wanted [lmap lane $lanes {
        if {[lsearch $lanes $lane] % 2 != $chain} continue
        lsearch $lanes $lane
    }]
    if {$chain_lanes ne $wanted} {
        lappend faults "chain $chain goes through lanes {$chain_lanes}, not {$wanted}"
    }
    lappend lengths $length
}
foreach inst $flops {
    if {![info exists on_chain($inst)]} {
        lappend faults "[$inst getName] is on no chain"
    }
}
lassign $lengths first second
if {abs($first - $second) > 0.01 * ($first + $second)} {
    lappend faults "the chains hold $first and $second chip flops, more than 2% apart"
}
set lane_count [expr {[llength $lanes] / 2}]
verdict scan_chains $faults [format "%d and %d chip flops on chains 0 and 1, each with %d lanes of %d flops: %d and %d flops" \
    $first $second $lane_count $lane_flops [expr {$first + $lane_count * $lane_flops}] [expr {$second + $lane_count * $lane_flops}]]

# Routing layers
# Signals route on Metal1 to Metal5: the routing layers that the flow set,
# every signal wire, and every port pin, the ports on the bond pads too.
set faults {}
set tech [ord::get_db_tech]
set top [[$tech findLayer Metal5] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top} {
    lappend faults "the flow routes signals up to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
            lappend faults "[$net getName] has a wire on [$layer getName]"
            break
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} {
                lappend faults "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict routing_layers $faults "signals and ports on Metal1 to Metal5"

# TopMetal2 spacing
# A TopMetal2 line wider than 5 um keeps 5 um to any other line that runs
# beside it for more than 50 um (the kit's TM2.bR), in the grid, the ring
# and the pad straps alike. Lines of one net that touch form one shape.
set faults {}
set lines {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            lappend lines [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set wide [ord::microns_to_dbu 5.0]
set run [ord::microns_to_dbu 50.0]
set count [llength $lines]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $lines $i] net_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $lines $j] net_b bx0 by0 bx1 by1
        if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} continue
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$gap_y > 0 && $gap_y < $wide && $overlap_x > $run} {
            set gap $gap_y
        } elseif {$gap_x > 0 && $gap_x < $wide && $overlap_y > $run} {
            set gap $gap_x
        } else {
            continue
        }
        lappend faults [format "%s and %s lines %.2f um apart near (%.1f, %.1f)" $net_a $net_b [microns $gap] [microns $ax0] [microns $ay0]]
    }
}
verdict topmetal2_spacing $faults "$count TopMetal2 lines, none closer than 5 um beside a wide one"

if {$failures} {
    error "check_floorplan: $failures checks failed on $chip_db"
}
puts "check_floorplan: every check passed on $chip_db"

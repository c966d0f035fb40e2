# Database edits of ECO 2's patch stages, at both levels: the procedures
# that cones.py's edits call, the new port pin and the downsizing that pays
# for the added area

set eco_block [ord::get_db_block]
set eco_db [ord::get_db]
set eco_new_insts {}
set eco_new_names [dict create]
set eco_touched [dict create]
set eco_scan_stitches {}
set eco_removed {}
set eco_resized {}
set eco_removed_area 0.0
set eco_new_ports {}

proc eco_net {name} {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name"
    }
    return $net
}

proc eco_inst {name} {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc eco_touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::eco_touched [$net getName] $net
    }
}

proc eco_attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    eco_touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
}

proc eco_net_create {name} {
    if {[$::eco_block findNet $name] ne "NULL"} {
        error "ECO: net $name exists already"
    }
    set net [odb::dbNet_create $::eco_block $name]
    $net setSigType SIGNAL
}

proc eco_place {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::eco_new_insts $inst
    dict set ::eco_new_names [$inst getName] 1
}

proc eco_inst_create {name master x y pins} {
    set inst [odb::dbInst_create $::eco_block [$::eco_db findMaster $master] $name]
    foreach {pin net} $pins {
        eco_attach $inst $pin [eco_net $net]
    }
    eco_place $inst $x $y
}

proc eco_net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

# A clock leaf that the new flop would take over the kit's fanout limit of 8
# gives it to another leaf of the same tree with a sink to spare: every
# leaf below the parent buffer, the grandparent and so on up to eight
# levels is a candidate, and the one whose driver stands nearest the flop
# is taken, so that its clock wire stays short and its latency near that of
# its neighbours. The chip's leaves hold 8 flops each, so there the search
# reaches several levels up. (The first search took the first level that
# had any candidate at all, which put the chip's restart flop 1.1 mm from
# its leaf driver and both of the lane's new flops on one far leaf, and
# both broke the clock slew limit.)
proc eco_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc eco_leaves_below {net depth} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || ![string match sg13g2_buf* [[$inst getMaster] getName]]} {
            continue
        }
        if {$depth == 0} {
            lappend leaves [$output getNet]
        } else {
            lappend leaves {*}[eco_leaves_below [$output getNet] [expr {$depth - 1}]]
        }
    }
    return $leaves
}

# A leaf whose sinks are all flops (and the tree builder's dummy loads),
# with at least one scan flop that is no synchronizer, since the chain
# stitch below goes ahead of such a flop; no clock gate, SRAM or block pin
proc eco_scan_leaf {net} {
    set stitchable 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match clkload* [$inst getName]]} {
            continue
        }
        if {![string match sg13g2_sdf* $master] && ![string match sg13g2_df* $master]} {
            return 0
        }
        if {[string match sg13g2_sdfrbpq* $master] && ![string match *sync* [$inst getName]] \
                && ![dict exists $::eco_new_names [$inst getName]]} {
            incr stitchable
        }
    }
    return [expr {$stitchable > 0}]
}

# Candidate leaves for a flop at x y whose own leaf is full, nearest first:
# a list of {distance_um level net}
proc eco_leaf_candidates {clock x y} {
    set found [dict create]
    set above $clock
    for {set level 1} {$level <= 8} {incr level} {
        set driver [eco_net_driver $above]
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            break
        }
        set above [[$driver findITerm A] getNet]
        foreach leaf [eco_leaves_below $above [expr {$level - 1}]] {
            set name [$leaf getName]
            if {$leaf eq $clock || [dict exists $found $name] || [eco_net_loads $leaf] >= 8 || ![eco_scan_leaf $leaf]} {
                continue
            }
            lassign [[eco_net_driver $leaf] getLocation] lx ly
            set distance [ord::dbu_to_microns [expr {abs($lx - $x) + abs($ly - $y)}]]
            dict set found $name [list $distance $level $leaf]
        }
    }
    set candidates [lsort -real -index 0 [lsort -index 2 [dict values $found]]]
    return $candidates
}

# Where no candidate leaf's driver stands within 100 um, the full leaf's
# driver gets a twin, the same master on the same parent net, placed at the
# flop, whose new leaf drives the new flop alone: same depth and buffer as
# its sibling, so about the same latency, with a short clock wire.
proc eco_clock_leaf {inst x y} {
    set clock [[$inst findITerm CLK] getNet]
    if {[eco_net_loads $clock] <= 8} {
        return $clock
    }
    set candidates [eco_leaf_candidates $clock $x $y]
    if {[llength $candidates] > 0 && [lindex $candidates 0 0] <= 100.0} {
        lassign [lindex $candidates 0] distance level best
        puts [format "ECO: %s on %s (%d levels up, driver %.1f um away), since %s has 8 sinks" \
            [$inst getName] [$best getName] $level $distance [$clock getName]]
        eco_attach $inst CLK $best
        return $best
    }
    set driver [eco_net_driver $clock]
    set parent [[$driver findITerm A] getNet]
    if {[eco_net_loads $parent] >= 8} {
        error "ECO: no leaf within 100 um of [$inst getName] and no sink to spare on [$parent getName]"
    }
    set name eco2_clkbuf_[llength $::eco_new_insts]
    set leaf eco2_clknet_[llength $::eco_new_insts]
    eco_net_create $leaf
    [eco_net $leaf] setSigType CLOCK
    eco_inst_create $name [[$driver getMaster] getName] $x $y [list A [$parent getName] X $leaf]
    eco_attach $inst CLK [eco_net $leaf]
    puts "ECO: [$inst getName] on $leaf of $name, a twin of [$driver getName] on [$parent getName],\
        since [$clock getName] has 8 sinks and no leaf with a sink to spare has its driver within 100 um"
    return [eco_net $leaf]
}

# An added register is stitched into the chain just ahead of the nearest
# flop on its own clock leaf, so that the shift hop stays on one leaf.
proc eco_register_create {name master x y pins} {
    set inst [odb::dbInst_create $::eco_block [$::eco_db findMaster $master] $name]
    foreach {pin net} $pins {
        eco_attach $inst $pin [eco_net $net]
    }
    eco_place $inst $x $y
    set own_leaf [[$inst findITerm CLK] getNet]
    set clock [eco_clock_leaf $inst $x $y]
    # On a twin leaf the flop is alone, and the chain goes ahead of the
    # nearest flop of the full sibling leaf that it was drawn on
    set stitch_leaf $clock
    if {[string match eco2_clknet_* [$clock getName]]} {
        set stitch_leaf $own_leaf
    }
    set best ""
    set best_distance 0
    foreach iterm [$stitch_leaf getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || ![string match sg13g2_sdfrbpq* [[$other getMaster] getName]]} {
            continue
        }
        if {[string match *sync* [$other getName]] || [dict exists $::eco_new_names [$other getName]]} {
            continue
        }
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no scan flop on the clock net [$stitch_leaf getName] of $name"
    }
    set scan_in [[$best findITerm SCD] getNet]
    set scan_enable [[$best findITerm SCE] getNet]
    eco_attach $inst SCD $scan_in
    eco_attach $inst SCE $scan_enable
    eco_attach $best SCD [[$inst findITerm Q] getNet]
    puts "ECO: $name on [$clock getName], in the chain ahead of [$best getName] on [$stitch_leaf getName]"
    lappend ::eco_scan_stitches [list $name [$best getName]]
}

proc eco_net_move {old new} {
    set from [eco_net $old]
    set to [eco_net $new]
    foreach iterm [$from getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        eco_attach $inst $pin $to
    }
}

proc eco_pin_connect {inst pin net} {
    eco_attach [eco_inst $inst] $pin [eco_net $net]
}

proc eco_inst_remove {name} {
    set inst [eco_inst $name]
    foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
    }
    lappend ::eco_removed $name
    set ::eco_removed_area [expr {$::eco_removed_area + [eco_master_area [$inst getMaster]]}]
    odb::dbInst_destroy $inst
}

# A new port on the net of its name. Its pin is placed by the stage
# (eco_port_pin), since cones.py knows nothing of the block's edges.
proc eco_port_create {name direction} {
    set net [eco_net $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $direction
    $bterm setSigType SIGNAL
    lappend ::eco_new_ports $name
    eco_touch $net
}

# Pin of a new port on the west edge, Metal3, on the free track nearest to
# the pin of `beside` that keeps `gap` tracks to every other pin there, as
# the block's own pins were placed
proc eco_port_pin {name beside gap} {
    set tech [ord::get_db_tech]
    set layer [$tech findLayer Metal3]
    set grid [$::eco_block findTrackGrid $layer]
    set tracks [$grid getGridY]
    set taken {}
    set reference ""
    foreach bterm [$::eco_block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] == [[$::eco_block getDieArea] xMin]} {
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    lappend taken $y
                    if {[$bterm getName] eq $beside} {
                        set reference $y
                        set width [expr {[$box yMax] - [$box yMin]}]
                        set length [expr {[$box xMax] - [$box xMin]}]
                    }
                }
            }
        }
    }
    if {$reference eq ""} {
        error "ECO: no west pin $beside"
    }
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set best ""
    foreach y $tracks {
        set free 1
        foreach other $taken {
            if {abs($other - $y) < $gap * $pitch} {
                set free 0
                break
            }
        }
        if {$free && ($best eq "" || abs($y - $reference) < abs($best - $reference))} {
            set best $y
        }
    }
    if {$best eq "" || abs($best - $reference) > 50 * $pitch} {
        error "ECO: no free west track for $name near $beside"
    }
    set x [[$::eco_block getDieArea] xMin]
    set bpin [odb::dbBPin_create [$::eco_block findBTerm $name]]
    odb::dbBox_create $bpin $layer $x [expr {$best - $width / 2}] [expr {$x + $length}] [expr {$best + $width / 2}]
    $bpin setPlacementStatus PLACED
    puts "ECO: pin $name on Metal3 at y [ord::dbu_to_microns $best] um, beside $beside at\
        [ord::dbu_to_microns $reference] um"
}

# Slew and capacitance misses; a downsized cell does not change a fanout,
# and OpenSTA's fanout count crashes where no limit is set.
proc eco_limit_count {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Area recovery
# Start cells with setup slack to spare are downsized in place, one drive
# step, until the area that the ECO added is paid back. Clock cells, ties,
# diodes and the ECO's own cells are left alone, and a swap that breaks a
# slew or capacitance limit is taken back.
proc eco_smaller_master {master} {
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} [$master getName] -> family drive]} {
        return ""
    }
    set best ""
    foreach candidate [[$master getLib] getMasters] {
        if {[regexp "^${family}_(\\d+)\$" [$candidate getName] -> other] && $other < $drive} {
            if {$best eq "" || $other > $best_drive} {
                set best $candidate
                set best_drive $other
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    foreach mterm [$master getMTerms] {
        if {[$best findMTerm [$mterm getName]] eq "NULL"} {
            return ""
        }
    }
    return $best
}

proc eco_master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc eco_downsize {needed min_slack} {
    set candidates {}
    foreach inst [$::eco_block getInsts] {
        set master [$inst getMaster]
        if {[dict exists $::eco_new_names [$inst getName]] || [$inst isDoNotTouch]} {
            continue
        }
        if {![regexp {^sg13g2_(inv|buf|nand|nor|and|or|xor|xnor|xnand|a2|a21|a22|o2|o21|o22|mux)} \
                [$master getName]]} {
            continue
        }
        set smaller [eco_smaller_master $master]
        if {$smaller eq ""} {
            continue
        }
        set clock_cell 0
        set slack 1e9
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} {
                continue
            }
            if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
                set clock_cell 1
            }
            foreach load [$net getITerms] {
                if {[[$load getMTerm] getName] in {CLK GATE}} {
                    set clock_cell 1
                }
            }
            set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$pin_slack eq "" || $pin_slack eq "INF"} {
                set pin_slack 1e9
            }
            set slack [expr {min($slack, $pin_slack)}]
        }
        if {$clock_cell || $slack < $min_slack || $slack > 1e8} {
            continue
        }
        set saving [expr {[eco_master_area $master] - [eco_master_area $smaller]}]
        if {$saving <= 0} {
            continue
        }
        lappend candidates [list $saving [$inst getName] $slack]
    }
    set candidates [lsort -index 1 $candidates]
    set candidates [lsort -real -decreasing -index 0 $candidates]
    puts "ECO: [llength $candidates] cells could be downsized with $min_slack ns of setup slack"
    set ::eco_limit_violations [eco_limit_count]

    set recovered 0.0
    foreach candidate $candidates {
        if {$recovered >= $needed} {
            break
        }
        lassign $candidate saving name slack
        set inst [eco_inst $name]
        set master [$inst getMaster]
        set smaller [eco_smaller_master $master]
        set was [$master getName]
        replace_cell [get_cells $name] [$smaller getName]
        set broken [eco_limit_count]
        if {$broken > $::eco_limit_violations} {
            replace_cell [get_cells $name] $was
            continue
        }
        set recovered [expr {$recovered + $saving}]
        lappend ::eco_resized [list $name $was [$smaller getName] $saving $slack]
        foreach iterm [$inst getITerms] {
            eco_touch [$iterm getNet]
        }
    }
    puts [format "ECO: %d cells downsized, %.2f um2 recovered of %.2f" \
        [llength $::eco_resized] $recovered $needed]
    if {$recovered < $needed} {
        error "ECO: downsizing recovered [format %.2f $recovered] um2 of [format %.2f $needed]"
    }
    return $recovered
}

# Area of the ECO's new cells less that of the removed ones
proc eco_added_area {} {
    set area 0.0
    foreach inst $::eco_new_insts {
        set area [expr {$area + [eco_master_area [$inst getMaster]]}]
    }
    return [expr {$area - $::eco_removed_area}]
}

# Port buffer and diode of a new port, as the block's own ports have them:
# a buffer at the pin between the port and the logic, and for an input a
# diode beside it.
proc eco_port_buffer {name master diode} {
    set bterm [$::eco_block findBTerm $name]
    set port_net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {[$box xMax] + 2000}]
    set y [$box yMin]
    set inner [odb::dbNet_create $::eco_block ${name}_eco2_inner]
    $inner setSigType SIGNAL
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        $iterm connect $inner
    }
    set buffer [odb::dbInst_create $::eco_block [$::eco_db findMaster $master] ${name}_eco2_buffer]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $inner
        set cell [odb::dbInst_create $::eco_block [$::eco_db findMaster $diode] port_diode_$name]
        [$cell findITerm A] connect $port_net
        eco_place $cell $x $y
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $port_net
    }
    eco_place $buffer $x $y
    eco_touch $port_net
    eco_touch $inner
}

# Nets named in a detailed-route DRC report
proc eco_drc_nets {report} {
    set nets [dict create]
    if {![file exists $report]} {
        return {}
    }
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        foreach {whole name} [regexp -all -inline {net:(\S+)} $line] {
            dict set nets $name 1
        }
    }
    close $stream
    return [dict keys $nets]
}

proc eco_drc_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set stream [open $report]
    set count [regexp -all {violation type} [read $stream]]
    close $stream
    return $count
}

# Fill, detailed routing, and rounds for what is left
# A new cell under a dense stretch of old Metal2 can leave shorts that the
# router does not clear by itself, since it keeps the old wires (the first
# routing of this patch held 25 shorts for twenty iterations). Each round
# takes out the wires of every net that the DRC report names and routes
# them again; the antenna rounds follow, as in the chip's own stages.
proc eco_fill_and_route {report} {
    filler_placement $::chip_fill_cells
    check_placement -verbose
    set route_args [list -output_drc $report -verbose 1]
    detailed_route {*}$route_args -droute_end_iter 20
    for {set round 0} {$round < 3 && [eco_drc_count $report] > 0} {incr round} {
        set names [eco_drc_nets $report]
        puts "ECO: route round [expr {$round + 1}], [eco_drc_count $report] violations on [llength $names] nets"
        global_route -start_incremental
        foreach name $names {
            set net [$::eco_block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        detailed_route {*}$route_args -droute_end_iter 20
    }
    if {[eco_drc_count $report] > 0} {
        error "ECO: [eco_drc_count $report] routing violations left, see $report"
    }
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1
        filler_placement $::chip_fill_cells
        global_connect
        detailed_route {*}$route_args -droute_end_iter 64
    }
}

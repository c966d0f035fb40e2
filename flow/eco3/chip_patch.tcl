# ECO 3 on ECO 2's routed chip: the clock gates and their enables from
# cones.py, cloned along the clock leaves, placed among locked cells, the
# lanes made again on ECO 3's view, and only the changed nets routed again

source flow/common/views.tcl
source flow/common/stage_report.tcl
source flow/chip/setup.tcl

# The lanes are made again on ECO 3's view, read as a library of its own, as
# ECO 2 did for its new pins: a master in a database can't be swapped for
# one of another library.
chip_read_libs
read_db $::env(ECO3_START)
# KLayout reads every LEF beside the DEF that it streams, so the copy stays
# out of the stage's own folder.
file mkdir build/eco3/chip/lane_view
file copy -force $::lane_views/uruk_lane.lef build/eco3/chip/lane_view/uruk_lane_eco3.lef
read_lef -library build/eco3/chip/lane_view/uruk_lane_eco3.lef
# ECO 2's chip holds the lanes on the library that its own stage read.
set lane_library [[ord::get_db] findLib uruk_lane_eco2]
if {$lane_library eq "NULL"} {
    error "ECO: the start database has no library uruk_lane_eco2"
}
set lane_master [[[ord::get_db] findLib uruk_lane_eco3] findMaster uruk_lane]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ne [$lane_library findMaster uruk_lane]} {
        continue
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set lane [odb::dbInst_create [ord::get_db_block] $lane_master $name]
    $lane setOrient $orient
    $lane setLocation $x $y
    $lane setPlacementStatus $status
    foreach {pin net} $connections {
        [$lane findITerm $pin] connect $net
    }
    puts "ECO: $name made again on the ECO 3 view, [expr {[llength $connections] / 2}] pins joined"
}
odb::dbLib_destroy $lane_library
set ::clock_tree_built 1
set ::chip_mode func
chip_read_constraints flow/chip/uruk_chip.sdc 0
set_propagated_clock [all_clocks]
set_kit_wire_rc
set_kit_dont_use
chip_set_routing
set_dont_use [get_lib_cells sg13g2_IOPad*]

source flow/eco2/edit.tcl
source flow/eco3/gates.tcl

# Places and statuses of the start cells, to lock them
set before [dict create]
foreach inst [$eco_block getInsts] {
    lassign [$inst getLocation] x y
    dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
}
foreach bterm [$eco_block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        [$bterm getNet] setDoNotTouch 1
    }
}

remove_fillers
global_route -start_incremental
source $::env(ECO3_EDITS)
eco_gate_clones build/eco3/chip/reports/gates.txt

global_connect
puts "ECO: [llength $eco_new_insts] cells added, [llength $eco_removed] removed"

# Nets that lost every pin lose their wires now and go after the global
# route: destroyed while the incremental global router held them, 3,084 of
# them crashed its update of the dirty routes (signal 11).
set empty_nets {}
dict for {name net} $eco_touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset eco_touched $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend empty_nets $name
    }
}
puts "ECO: [llength $empty_nets] nets without pins"

# Legalization of the new cells only
set locked {}
foreach inst [$eco_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $eco_new_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The new cells land among the shared datapath's dense rows, where the
# first routings of this patch left Metal2 shorts between the vias on their
# pins and their neighbours', which ripping up the nets did not clear (two
# sites of padding left 17). Four sites on each side give their pins room.
set padded {}
foreach inst $eco_new_insts {
    lappend padded [$inst getName]
}
set_placement_padding -instances [get_cells $padded] -left 4 -right 4
detailed_placement -max_displacement {400 100}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $eco_new_insts {
    foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
    }
}
foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master x y
        lassign [$inst getLocation] nx ny
        if {$nx != $x || $ny != $y} {
            incr moved
        }
    }
}

# Area: the added cells, paid back by start cells downsized where they
# stand. The chip's cells are chosen on ECO 2's extraction rather than on
# placement estimates, a cell that drives more than four loads is left
# alone, so that no fanout tree slows down, and each swap is kept only if
# its output still has 0.75 ns of setup slack.
proc chip_downsize {needed min_slack after_slack max_loads} {
    set candidates {}
    foreach inst [$::eco_block getInsts] {
        set master [$inst getMaster]
        if {[dict exists $::eco_new_names [$inst getName]] || [$inst isDoNotTouch]} {
            continue
        }
        if {![regexp {^sg13g2_(inv|buf|nand|nor|and|or|xor|xnor|a2|a21|a22|o2|o21|o22|mux)} [$master getName]]} {
            continue
        }
        set smaller [eco_smaller_master $master]
        if {$smaller eq ""} {
            continue
        }
        set skip 0
        set slack 1e9
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} {
                continue
            }
            if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]] \
                    || [eco_net_loads $net] > $max_loads} {
                set skip 1
            }
            foreach load [$net getITerms] {
                if {[[$load getMTerm] getName] in {CLK GATE}} {
                    set skip 1
                }
            }
            set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$pin_slack eq "" || $pin_slack eq "INF"} {
                set skip 1
            } else {
                set slack [expr {min($slack, $pin_slack)}]
            }
        }
        if {$skip || $slack < $min_slack} {
            continue
        }
        set saving [expr {[eco_master_area $master] - [eco_master_area $smaller]}]
        if {$saving > 0} {
            lappend candidates [list $saving [$inst getName] $slack]
        }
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
        set was [$master getName]
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [get_pins $name/[[$iterm getMTerm] getName]]
            }
        }
        replace_cell [get_cells $name] [[eco_smaller_master $master] getName]
        set now [get_property $output slack_max]
        if {[eco_limit_count] > $::eco_limit_violations || $now < $after_slack} {
            replace_cell [get_cells $name] $was
            continue
        }
        set recovered [expr {$recovered + $saving}]
        lappend ::eco_resized [list $name $was [[$inst getMaster] getName] $saving $now]
        foreach iterm [$inst getITerms] {
            eco_touch [$iterm getNet]
        }
    }
    puts [format "ECO: %d cells downsized, %.2f um2 recovered of %.2f" [llength $::eco_resized] $recovered $needed]
    if {$recovered < $needed} {
        error "ECO: downsizing recovered [format %.2f $recovered] um2 of [format %.2f $needed]"
    }
}

read_corner_spef build/eco2/chip/final/uruk_chip.spef {slow fast}
set added [eco_added_area]
puts [format "ECO: %.2f um2 added" $added]
chip_downsize [expr {$added + 20.0}] 1.0 0.75 4
estimate_parasitics -placement

puts "ECO: $moved start cells moved"
if {$moved > 0} {
    error "ECO: start cells moved in legalization"
}

# Changed nets, routed again with every other wire kept
puts "ECO: [dict size $eco_touched] nets changed"
dict for {name net} $eco_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
foreach name $empty_nets {
    set net [$eco_block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "ECO: [llength $empty_nets] empty nets removed"
# The nets of the trunk's non-default rule are routed again too, as in the
# 1.0 chip's last ECO round: left in place, six of them (clknet_trunk_1,
# clknet_trunk_3, clknet_trunk_7, clknet_tap_test, clknet_branch_llr_1 and
# one more) came out of this round's detailed route open at a pin, which
# sign-off's extraction found.
set trunk_nets 0
foreach net [$eco_block getNets] {
    set wire [$net getWire]
    if {[$net getNonDefaultRule] ne "NULL" && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr trunk_nets
    }
}
puts "ECO: wires of $trunk_nets nets of the trunk's rule taken out"
# Routing rounds
# Ripping up the nets that the DRC report names did not clear this patch's
# last Metal2 faults, since the other side of each is a wire that the
# report does not name. Each round here takes out the wires of every net
# on the cells within 5 um of a fault, then routes them again.
proc chip_eco_fault_nets {report margin} {
    set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} \
        [read [set stream [open $report]]]]
    close $stream
    set nets [dict create]
    set windows {}
    foreach {whole x0 y0 x1 y1} $boxes {
        lappend windows [list [ord::microns_to_dbu [expr {$x0 - $margin}]] [ord::microns_to_dbu [expr {$y0 - $margin}]] \
            [ord::microns_to_dbu [expr {$x1 + $margin}]] [ord::microns_to_dbu [expr {$y1 + $margin}]]]
    }
    foreach inst [$::eco_block getInsts] {
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window wx0 wy0 wx1 wy1
            if {[$box xMax] < $wx0 || [$box xMin] > $wx1 || [$box yMax] < $wy0 || [$box yMin] > $wy1} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    foreach name [eco_drc_nets $report] {
        set net [$::eco_block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets $name $net
        }
    }
    return $nets
}

proc chip_eco_route {report} {
    filler_placement $::chip_fill_cells
    check_placement -verbose
    set route_args [list -output_drc $report -verbose 1]
    detailed_route {*}$route_args -droute_end_iter 12
    for {set round 0} {$round < 3 && [eco_drc_count $report] > 0} {incr round} {
        set nets [chip_eco_fault_nets $report 5.0]
        puts "ECO: route round [expr {$round + 1}], [eco_drc_count $report] violations, wires of\
            [dict size $nets] nets near them taken out"
        global_route -start_incremental
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        detailed_route {*}$route_args -droute_end_iter 20
    }
    if {[eco_drc_count $report] > 0} {
        write_db build/eco3/chip/patch_unrouted.odb
        error "ECO: [eco_drc_count $report] routing violations left, see $report and patch_unrouted.odb"
    }
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1
        filler_placement $::chip_fill_cells
        global_connect
        detailed_route {*}$route_args -droute_end_iter 64
    }
}

set extra_pins [chip_port_pins_out]
chip_eco_route build/eco3/chip/reports/patch_drc.rpt
chip_port_pins_back $extra_pins
check_antennas -report_file build/eco3/chip/reports/patch_antennas.log
global_connect
# The antenna rounds place their diodes next to the new cells, inside the
# padding that only served their legalization (17 cells failed the padding
# check here), so the padding goes before the last check.
set_placement_padding -instances [get_cells $padded] -left 0 -right 0
check_placement -verbose

set stream [open build/eco3/chip/reports/patch_nets.txt w]
dict for {name net} $eco_touched {
    puts $stream $name
}
close $stream
set stream [open build/eco3/chip/reports/scan_stitches.txt w]
foreach stitch $eco_scan_stitches {
    puts $stream [join $stitch "\t"]
}
close $stream
set stream [open build/eco3/chip/reports/new_cells.txt w]
foreach inst $eco_new_insts {
    puts $stream [$inst getName]
}
close $stream
set stream [open build/eco3/chip/reports/resized.txt w]
foreach entry $eco_resized {
    puts $stream [join $entry "\t"]
}
close $stream
write_db build/eco3/chip/patch.odb

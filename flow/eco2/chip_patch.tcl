# ECO 2 on ECO 1's routed chip: the range hold from cones.py, placed among
# locked cells, the lanes' new flag pins joined, start cells downsized to pay
# for the area, and only the changed nets routed again

source flow/common/views.tcl
source flow/common/stage_report.tcl
source flow/chip/setup.tcl

# The lanes' view has a new pin, which a master in a database can't take,
# so the chip is read from ECO 1's final DEF onto the new view. Written out
# again, that DEF comes back byte for byte.
chip_read_libs
chip_read_lefs
read_def $::env(ECO2_START_DEF)
set ::clock_tree_built 1
set ::chip_mode func
chip_read_constraints flow/chip/uruk_chip.sdc 0
set_propagated_clock [all_clocks]
set_kit_wire_rc
set_kit_dont_use
chip_set_routing
set_dont_use [get_lib_cells sg13g2_IOPad*]

source flow/eco2/edit.tcl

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
source $::env(ECO2_EDITS)

global_connect
puts "ECO: [llength $eco_new_insts] cells added, [llength $eco_removed] removed"

# Nets that lost every pin go
set empty 0
dict for {name net} $eco_touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset eco_touched $name
        odb::dbNet_destroy $net
        incr empty
    }
}
puts "ECO: $empty empty nets removed"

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

# Area: the added cells, paid back by start cells with 1.5 ns of setup
# slack at the slow corner, a sixth of the period, downsized where they
# stand. The new cells' nets are estimated from placement for this.
estimate_parasitics -placement
set added [eco_added_area]
puts [format "ECO: %.2f um2 added" $added]
eco_downsize [expr {$added + 20.0}] 1.5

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
        write_db build/eco2/chip/patch_unrouted.odb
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
chip_eco_route build/eco2/chip/reports/patch_drc.rpt
chip_port_pins_back $extra_pins
check_antennas -report_file build/eco2/chip/reports/patch_antennas.log
global_connect
check_placement -verbose

set stream [open build/eco2/chip/reports/patch_nets.txt w]
dict for {name net} $eco_touched {
    puts $stream $name
}
close $stream
set stream [open build/eco2/chip/reports/scan_stitches.txt w]
foreach stitch $eco_scan_stitches {
    puts $stream [join $stitch "\t"]
}
close $stream
set stream [open build/eco2/chip/reports/resized.txt w]
foreach entry $eco_resized {
    puts $stream [join $entry "\t"]
}
close $stream
write_db build/eco2/chip/patch.odb

# ECO 3 on ECO 2's routed lane: the clock gates and their enables from
# cones.py, cloned along the clock leaves, placed among locked cells, and
# only the changed nets routed again

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/common/stage_report.tcl

read_kit_libs {slow} {RM_IHPSG13_1P_512x64_c2_bm_bist}
read_db build/eco2/lane/final.odb
set ::clock_tree_built 1
set lane_mode func
read_sdc_strict flow/lane/uruk_lane.sdc
set_propagated_clock [all_clocks]
set_kit_routing
set_kit_dont_use
set_kit_wire_rc

source flow/eco2/edit.tcl
source flow/eco3/gates.tcl

# Places and masters of the start cells
set before [dict create]
foreach inst [$eco_block getInsts] {
    lassign [$inst getLocation] x y
    dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

remove_fillers
global_route -start_incremental
source $::env(ECO3_EDITS)
eco_gate_clones build/eco3/lane/reports/gates.txt

if {[llength $eco_new_ports] > 0} {
    error "ECO: the patch adds ports $eco_new_ports"
}
global_connect

# The new loads take a few old nets over the fanout limit of 8, and the
# synthesis' buffers are not copied, so buffers fix them. A start cell that
# the repair resized gets its own master back.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set restored 0
foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        set master [lindex [dict get $before $name] 0]
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [$eco_db findMaster $master]
            incr restored
        }
    } elseif {![dict exists $eco_new_names $name]} {
        eco_place $inst {*}[$inst getLocation]
        foreach iterm [$inst getITerms] {
            eco_touch [$iterm getNet]
        }
    }
}
puts "ECO: $restored start cells given their masters back after repair_design"
puts "ECO: [llength $eco_new_insts] cells added, [llength $eco_removed] removed"

# Nets that lost every pin go
dict for {name net} $eco_touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset eco_touched $name
        odb::dbNet_destroy $net
    }
}

# Legalization of the new cells only
set locked {}
foreach inst [$eco_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $eco_new_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {400 100}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $eco_new_insts {
    foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
    }
}

# Area: the added cells, paid back as far as start cells with 1.5 ns of
# setup slack at the slow corner, a sixth of the period, allow, downsized
# where they stand. The lane's gate clones outweigh its removed hold
# multiplexers, and its slack pays back only part of that; the rest is paid
# at the chip level, whose removed multiplexers are eight times as many, and
# the flat utilization is judged there (own area check).
estimate_parasitics -placement
set added [eco_added_area]
puts [format "ECO: %.2f um2 added" $added]
if {[catch {eco_downsize [expr {$added + 20.0}] 1.5} message]} {
    puts "ECO: $message; the chip level pays the rest"
}

set moved 0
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

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
set route_args [list -output_drc build/eco3/lane/reports/patch_drc.rpt -verbose 1 -droute_end_iter 64]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file build/eco3/lane/reports/patch_antennas.log
global_connect
check_placement -verbose

set stream [open build/eco3/lane/reports/patch_nets.txt w]
foreach name [lsort [dict keys $eco_touched]] {
    puts $stream $name
}
close $stream
set stream [open build/eco3/lane/reports/scan_stitches.txt w]
foreach stitch $eco_scan_stitches {
    puts $stream [join $stitch "\t"]
}
close $stream
set stream [open build/eco3/lane/reports/resized.txt w]
foreach entry $eco_resized {
    puts $stream [join $entry "\t"]
}
close $stream
write_db build/eco3/lane/patch.odb

# ECO 3 chip: clock gates whose pins run over the clock slew limit
#
# Sign-off found 69 clock pins over its 150 ps at the typical corner (169 ps
# at worst), all behind or at a clone of the new gates. A clone whose sinks
# come within 10% of the limit gets a twin on the same enable, test enable
# and clock net (or a net of the same tree where one has eight loads),
# which takes the half of its sinks on the far side of the cluster. A clone whose own clock pin comes within 10%, at the end of a
# long tree net where it took a leaf buffer's place, moves a third of the
# way towards that net's driver. Only the nets that change are routed
# again.

source flow/common/views.tcl
source flow/common/stage_report.tcl
source flow/chip/setup.tcl

set source build/eco3/chip/slew.odb
set target build/eco3/chip/split.odb
set margin_ns 0.135
set limit_ns 0.150

# Clock slews at the typical corner, in a session of its own
proc eco3_clock_slews {db label} {
    exec env CHIP_EXTRACT_DB=$db CHIP_EXTRACT_SPEF=build/eco3/chip/extract/split_$label.spef \
        openroad -no_init -exit -threads 4 flow/chip/extract.tcl > build/eco3/chip/extract/split_$label.log 2>@1
    set out build/eco3/chip/reports/split_${label}_slews.tsv
    exec env LANE_VIEWS=$::env(LANE_VIEWS) ECO3_SLEW_DB=$db ECO3_SLEW_SPEF=build/eco3/chip/extract/split_$label.spef \
        ECO3_SLEW_OUT=$out ECO3_SLEW_FROM=$::margin_ns \
        openroad -no_init -exit -threads 4 flow/eco3/clock_slews.tcl > build/eco3/chip/reports/split_${label}_slews.log 2>@1
    set summary [exec grep {^clock slews:} build/eco3/chip/reports/split_${label}_slews.log]
    puts "ECO split $label: $summary"
    set rows {}
    set stream [open $out]
    foreach line [split [string trim [read $stream]] "\n"] {
        if {$line ne ""} {
            lappend rows [split $line "\t"]
        }
    }
    close $stream
    return [list $summary $rows]
}
lassign [eco3_clock_slews $source before] summary_before rows

chip_read_libs
read_db $source
set ::clock_tree_built 1
set ::chip_mode func
chip_read_constraints flow/chip/uruk_chip.sdc 0
set_propagated_clock [all_clocks]
set_kit_wire_rc
set_kit_dont_use
chip_set_routing
remove_fillers

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]

# odb names of the rows' pins
proc eco3_inst_of {pin_name} {
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
        error "ECO split: no instance $inst_name"
    }
    return $inst
}
set to_split [dict create]
set to_move [dict create]
foreach row $rows {
    lassign $row pin slew driver driver_cell loads
    if {$driver_cell eq "sg13g2_slgcp_1"} {
        dict set to_split [[eco3_inst_of $driver] getName] 1
    } elseif {[string match */CLK $pin] && [[[eco3_inst_of $pin] getMaster] getName] eq "sg13g2_slgcp_1"} {
        dict set to_move [[eco3_inst_of $pin] getName] 1
    } else {
        error "ECO split: clock pin $pin at $slew ns is neither behind nor at a new gate"
    }
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental
set touched [dict create]
set report {}

# The net that a twin's enable or test enable takes: its clone's, or where
# that has eight loads, the nearest net of the same buffer tree (the net
# that the buffers repeat and every net below it) with a load to spare
proc eco3_loads {net} {
    set loads [expr {[dict exists $::added_loads [$net getName]] ? [dict get $::added_loads [$net getName]] : 0}]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}
proc eco3_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc eco3_spare_net {net place} {
    if {[eco3_loads $net] < 8} {
        dict incr ::added_loads [$net getName]
        return $net
    }
    set root $net
    for {set step 0} {$step < 64} {incr step} {
        set driver [eco3_driver $root]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set root [[[$driver getInst] findITerm A] getNet]
    }
    lassign $place px py
    set best ""
    set best_distance ""
    set frontier [list $root]
    while {[llength $frontier]} {
        set next {}
        foreach candidate $frontier {
            set driver [eco3_driver $candidate]
            if {[eco3_loads $candidate] < 8 && $driver ne ""} {
                lassign [$driver getAvgXY] found dx dy
                set distance [expr {abs($dx - $px) + abs($dy - $py)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
            foreach iterm [$candidate getITerms] {
                if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [[[$iterm getInst] findITerm X] getNet]
                }
            }
        }
        set frontier $next
    }
    if {$best eq ""} {
        error "ECO split: no net of the tree of [$root getName] with a load to spare"
    }
    dict incr ::added_loads [$best getName]
    puts "ECO split: a twin's pin takes [$best getName] in place of [$net getName] (full), [expr {$best_distance / 1000.0}] um away"
    return $best
}

# Twins: the sinks split at the median along the cluster's longer side
set twins 0
set added_loads [dict create]
foreach name [lsort [dict keys $to_split]] {
    set gate [$block findInst $name]
    set output [[$gate findITerm GCLK] getNet]
    set input [[$gate findITerm CLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set input_loads [expr {[dict exists $added_loads [$input getName]] ? [dict get $added_loads [$input getName]] : 0}]
    foreach iterm [$input getITerms] {
        if {![$iterm isOutputSignal]} {
            incr input_loads
        }
    }
    # A full clock net gives the twin a sibling leaf of the same tap, the
    # nearest with a load to spare (a higher net of the tree would clock
    # the twin's flops a buffer early)
    set twin_input $input
    if {$input_loads >= 8} {
        lassign [$gate getLocation] gx gy
        set twin_input ""
        if {![regexp {clknet_tap_\w+$} [$input getName] tap]} {
            error "ECO split: the clock net [$input getName] of $name is full and belongs to no tap"
        }
        set best ""
        foreach net [$block getNets] {
            set net_name [$net getName]
            if {$net_name eq [$input getName] || ![string match clknet_*leaf*$tap $net_name]} {
                continue
            }
            set loads [expr {[dict exists $added_loads $net_name] ? [dict get $added_loads $net_name] : 0}]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } else {
                    incr loads
                }
            }
            if {$driver eq "" || $loads >= 8 || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            lassign [$driver getAvgXY] found dx dy
            set distance [expr {abs($dx - $gx) + abs($dy - $gy)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set twin_input $net
            }
        }
        if {$twin_input eq ""} {
            error "ECO split: no clock net of $tap with a load to spare for the twin of $name"
        }
        puts "ECO split: the twin of $name takes [$twin_input getName], [expr {$best / 1000.0}] um away, since [$input getName] is full"
        dict incr added_loads [$twin_input getName]
    } else {
        dict incr added_loads [$input getName]
    }
    if {[llength $sinks] < 2} {
        error "ECO split: $name has [llength $sinks] sink"
    }
    set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
    set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set twin_name ${name}_twin
    set twin [odb::dbInst_create $block $gate_master $twin_name]
    [$twin findITerm CLK] connect $twin_input
    foreach term {GATE SCE} {
        set twin_net [eco3_spare_net [[$gate findITerm $term] getNet] [$gate getLocation]]
        [$twin findITerm $term] connect $twin_net
        dict set touched [$twin_net getName] $twin_net
    }
    set net [odb::dbNet_create $block eco3_gclk_twin_$twins]
    $net setSigType CLOCK
    [$twin findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $far {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
    }
    $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $twin setPlacementStatus PLACED
    foreach touched_net [list $output $twin_input $net [[$gate findITerm GATE] getNet] [[$gate findITerm SCE] getNet]] {
        dict set touched [$touched_net getName] $touched_net
    }
    lappend report "$twin_name\tsplit\t$name\t[$twin_input getName]\t[$net getName]\t[llength $far]"
    incr twins
}

# Moves: a third of the way from the gate to its clock net's driver
set moves 0
foreach name [lsort [dict keys $to_move]] {
    set gate [$block findInst $name]
    set input [[$gate findITerm CLK] getNet]
    set driver ""
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "ECO split: the clock net [$input getName] of $name has no driver"
    }
    lassign [$gate getLocation] x y
    lassign [$driver getAvgXY] found dx dy
    $gate setLocation [expr {$x + ($dx - $x) / 3}] [expr {$y + ($dy - $y) / 3}]
    $gate setPlacementStatus PLACED
    foreach touched_net [list $input [[$gate findITerm GCLK] getNet] [[$gate findITerm GATE] getNet] \
            [[$gate findITerm SCE] getNet]] {
        dict set touched [$touched_net getName] $touched_net
    }
    lappend report "$name\tmoved\t[$input getName]\t[expr {($dx - $x) / 3}]\t[expr {($dy - $y) / 3}]"
    incr moves
}
puts "ECO split: $twins gates given a twin, $moves gates moved"

# Legalization of the twins and moved gates only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![dict exists $to_move $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {400 100}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getNonDefaultRule] ne "NULL" && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set extra_pins [chip_port_pins_out]
chip_fill_and_route build/eco3/chip/reports/split_drc.rpt
chip_port_pins_back $extra_pins
check_antennas -report_file build/eco3/chip/reports/split_antennas.log
global_connect
check_placement -verbose
write_db $target.tmp

set stream [open build/eco3/chip/reports/split.txt w]
puts $stream [join $report "\n"]
close $stream

# The clock pins again, which must all be within the limit
lassign [eco3_clock_slews $target.tmp after] summary_after rows_after
foreach row $rows_after {
    if {[lindex $row 1] > $limit_ns} {
        error "ECO split: clock pin [lindex $row 0] still at [lindex $row 1] ns"
    }
}
set stream [open build/eco3/chip/reports/split_summary.txt w]
puts $stream "ECO split: $twins gates given a twin, $moves gates moved, [dict size $touched] nets routed again"
puts $stream "ECO split before: $summary_before"
puts $stream "ECO split after: $summary_after"
close $stream
file rename -force $target.tmp $target

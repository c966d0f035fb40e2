# ECO 3 timing round on the repaired chip's extraction, in function mode
#
# The repair stage left setup 0.52 ns short on two kinds of path: the core
# clear, whose old buffer tree now also feeds the gates' enables and the
# gated registers' new data inputs, and the phase loop's operand inputs,
# whose copied multiplexer sits further from its sources. Its repair_timing
# had strung some thirty rebuffer cells in series on the clear's side path,
# as the kit's notes warn; taking the chains out left setup at -1.744 ns, so
# they stay. This round repairs again with the old cells on the failing
# paths, the core clear's flop and buffers among them, free to take a larger
# size, which the goal cells_resized counts.

source flow/common/views.tcl
source flow/common/stage_report.tcl
source flow/chip/setup.tcl
source flow/eco3/keep_places.tcl

# Two rounds: the first left -0.103 ns on the routed extraction where its
# placement estimate read +0.055 ns (the phase loop's operand path), and the
# second repairs on that extraction. A larger margin in one round instead
# stopped repair_timing on a net whose global route it could not rebuild
# (RSZ-0074).
set round $::env(ECO3_ROUND)
set source [dict get {1 build/eco3/chip/repair.odb 2 build/eco3/chip/timing1.odb} $round]
set target [dict get {1 build/eco3/chip/timing1.odb 2 build/eco3/chip/timing.odb} $round]

chip_read_libs
read_db $source
set ::clock_tree_built 1
set ::chip_mode func
chip_read_constraints flow/chip/uruk_chip.sdc 0
set_propagated_clock [all_clocks]
set_kit_wire_rc
set_kit_dont_use
chip_set_routing
set_dont_use [get_lib_cells sg13g2_IOPad*]

# Extraction in a session of its own
file mkdir build/eco3/chip/extract
exec env CHIP_EXTRACT_DB=$source CHIP_EXTRACT_SPEF=build/eco3/chip/extract/timing${round}.spef \
    openroad -no_init -exit -threads 4 flow/chip/extract.tcl > build/eco3/chip/extract/timing${round}.log 2>@1
remove_fillers
estimate_parasitics -placement
read_corner_spef build/eco3/chip/extract/timing${round}.spef {slow fast}

proc eco3_slacks {label} {
    set line [format "ECO timing round $::round %s: setup WNS %.3f ns (slow), hold WNS %.3f ns (slow) %.3f ns (fast)" \
        $label [expr {[corner_slack slow max] * 1e9}] [expr {[corner_slack slow min] * 1e9}] \
        [expr {[corner_slack fast min] * 1e9}]]
    puts $line
    return $line
}
set report [list [eco3_slacks before]]
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > build/eco3/chip/reports/timing${round}_before.txt

# Start cells: those of the release 1.2 database
set block [ord::get_db_block]
set start_cells [dict create]
set stream [open build/eco3/chip/reports/start_cells.txt]
foreach name [split [string trim [read $stream]] "\n"] {
    dict set start_cells $name 1
}
close $stream
if {[dict size $start_cells] == 0} {
    error "ECO timing: no start cell listed in build/eco3/chip/reports/start_cells.txt"
}
set before [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set place [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    dict set before [$inst getName] $place
    if {[dict exists $start_cells [$inst getName]]} {
        dict set start_places [$inst getName] $place
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        [$bterm getNet] setDoNotTouch 1
    }
}
# Global routes of every net as it now stands: the guides in the database
# are those of the earlier stages' routes, and on them repair_timing could
# not rebuild nets that a legalization had changed (RSZ-0075 on 24 drivers,
# then RSZ-0074 on _23286_).
global_route
global_route -start_incremental

# Clock cells, gates, macros and pads keep their masters; every other cell,
# flops too, may be resized or buffered, but a start cell only where the
# row leaves four sites free to its right for a larger master. Start
# buffers are not removed.
foreach name [eco3_crowded_start_cells $block $before $start_places [ord::microns_to_dbu 1.92]] {
    [$block findInst $name] setDoNotTouch 1
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set clock_cell 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            set clock_cell 1
        }
    }
    if {$clock_cell || ![string match sg13g2_* $master] || [string match sg13g2_IOPad* $master] \
            || [string match sg13g2_*gcp* $master]} {
        $inst setDoNotTouch 1
    }
}
# Sizing only: with the crowded start cells held, repair_timing's
# rebuffering of their nets stopped with RSZ-0074 (a global route that
# reaches one of a net's two loads, on _23286_ and then _23774_, the same
# after a fresh global_route). The earlier rounds' gains were sizes, 16 of
# their 18 changes.
repair_timing -setup -setup_margin 0.05 -skip_gate_cloning -skip_buffer_removal -skip_buffering \
    -repair_tns 100 -max_passes 30
repair_timing -hold -hold_margin 0.02 -setup_margin 0.0 -max_buffer_percent 1
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
eco3_keep_start_places $block $before $start_places

# Legalization of the ECO's new cells only; start cells stay, resized or not
set locked {}
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set same [expr {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]}]
    if {$same || [dict exists $start_places $name]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {!$same} {
        lappend changed_cells $inst
    }
}
detailed_placement -max_displacement {400 100}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed [dict create]
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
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
chip_fill_and_route build/eco3/chip/reports/timing${round}_drc.rpt
chip_port_pins_back $extra_pins
check_antennas -report_file build/eco3/chip/reports/timing${round}_antennas.log
global_connect
check_placement -verbose
write_db $target

set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict exists $before $name]
            && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized "$name\t[lindex [dict get $before $name] 0]\t[[$inst getMaster] getName]"
    }
}
set stream [open build/eco3/chip/reports/timing${round}_resized.txt w]
puts $stream [join $resized "\n"]
close $stream

exec env CHIP_EXTRACT_DB=$target CHIP_EXTRACT_SPEF=build/eco3/chip/extract/timing${round}_after.spef \
    openroad -no_init -exit -threads 4 flow/chip/extract.tcl > build/eco3/chip/extract/timing${round}_after.log 2>@1
read_corner_spef build/eco3/chip/extract/timing${round}_after.spef {slow fast}
lappend report [eco3_slacks after]
lappend report "ECO timing: [llength $changed_cells] cells new or resized ([llength $resized] start cells resized),\
    [dict size $changed] nets routed again"
set stream [open build/eco3/chip/reports/timing${round}.txt w]
puts $stream [join $report "\n"]
close $stream
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > build/eco3/chip/reports/timing${round}_after.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> build/eco3/chip/reports/timing${round}_after.txt

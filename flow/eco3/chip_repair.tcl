# ECO 3 repair on the patched chip's extraction: setup and hold in function,
# then hold in scan shift, by the new cells and new buffers only, as ECO 1's

source flow/common/views.tcl
source flow/common/stage_report.tcl
source flow/chip/setup.tcl

set mode $::env(ECO3_MODE)
set source [dict get {func build/eco3/chip/patch.odb scan build/eco3/chip/repair_func.odb} $mode]
set target [dict get {func build/eco3/chip/repair_func.odb scan build/eco3/chip/repair.odb} $mode]

chip_read_libs
read_db $source
set ::clock_tree_built 1
set ::chip_mode $mode
chip_read_constraints flow/chip/uruk_chip.sdc 0
set_propagated_clock [all_clocks]
set_kit_wire_rc
set_kit_dont_use
chip_set_routing
set_dont_use [get_lib_cells sg13g2_IOPad*]

# Extraction in a session of its own, as in the 1.0 ECO stages
file mkdir build/eco3/chip/extract
exec env CHIP_EXTRACT_DB=$source CHIP_EXTRACT_SPEF=build/eco3/chip/extract/$mode.spef \
    openroad -no_init -exit -threads 4 flow/chip/extract.tcl > build/eco3/chip/extract/$mode.log 2>@1
remove_fillers
estimate_parasitics -placement
read_corner_spef build/eco3/chip/extract/$mode.spef {slow fast}

proc eco3_slacks {label} {
    set line [format "ECO repair %s %s: setup WNS %.3f ns (slow), hold WNS %.3f ns (slow) %.3f ns (fast)" \
        $::mode $label [expr {[corner_slack slow max] * 1e9}] [expr {[corner_slack slow min] * 1e9}] \
        [expr {[corner_slack fast min] * 1e9}]]
    puts $line
    return $line
}
set report [list [eco3_slacks before]]
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > build/eco3/chip/reports/repair_${mode}_before.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> build/eco3/chip/reports/repair_${mode}_before.txt

# The patch's own cells, which the repair may resize like its new buffers
set new_cells [dict create]
set stream [open build/eco3/chip/reports/new_cells.txt]
foreach name [split [string trim [read $stream]] "\n"] {
    dict set new_cells $name 1
}
close $stream
if {[dict size $new_cells] == 0} {
    error "ECO repair: no new cell listed in build/eco3/chip/reports/new_cells.txt"
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        [$bterm getNet] setDoNotTouch 1
    }
}
global_route -start_incremental

# The patch's new loads take some old nets over the fanout limit of 8, and
# the synthesis' buffers are not copied. Buffers fix them; a start cell that
# the repair resized gets its own master back, while the patch's own cells
# keep what the repair gave them. (The first round gave the restart flop,
# whose output runs to both lanes, its small master back, and sign-off
# found its output over the capacitance limit.)
if {$mode eq "func"} {
    repair_design -slew_margin 10 -cap_margin 10
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && ![dict exists $new_cells $name]} {
            set master [lindex [dict get $before $name] 0]
            if {[[$inst getMaster] getName] ne $master} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                incr restored
            }
        }
    }
    puts "ECO repair $mode: $restored start cells given their masters back after repair_design"
}

# A start cell's input that misses the hold margin gets a delay cell in
# front of it here, since repair_timing stops with RSZ-3009 where every
# load of the driver is do-not-touch (the moved registers' scan inputs,
# whose clocks now pass a gate, came within 0.001 ns of the margin).
set start_delays 0
set hold_ends [find_timing_paths -path_delay min -slack_max 0.02 -group_path_count 100000 -endpoint_path_count 1]
puts "ECO repair $mode: [llength $hold_ends] endpoints within the hold margin"
foreach path_end $hold_ends {
    set pin [$path_end pin]
    set owner [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {![dict exists $before $owner] || [dict exists $new_cells $owner]} {
        continue
    }
    set lacking [expr {0.02 - [get_property $path_end slack]}]
    set cell [expr {$lacking > 0.12 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco3_${mode}_hold_$start_delays -net_name eco3_${mode}_hold_net_$start_delays
    puts [format "ECO repair %s: delay cell %s before %s (hold slack %.3f ns)" $mode $cell \
        [get_full_name $pin] [get_property $path_end slack]]
    incr start_delays
}
puts "ECO repair $mode: $start_delays delay cells before start cells' inputs"

# In timing repair only the ECO's own cells may change, and every start
# cell keeps its master. The margins leave ECO 1's paths alone: the worst of
# them had +0.117 ns setup and +0.047 ns hold at sign-off, and the fill's
# grounded bound takes 0.007 ns setup and 0.001 ns hold.
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![dict exists $new_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
if {$mode eq "func"} {
    repair_timing -setup -setup_margin 0.05 -skip_gate_cloning -skip_buffer_removal -repair_tns 100 -max_passes 20
}
repair_timing -hold -hold_margin 0.02 -setup_margin 0.0 -max_buffer_percent 1
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# Legalization of new and resized cells only
set locked {}
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed_cells $inst
    }
}
detailed_placement -max_displacement {400 100}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO repair $mode: [llength $changed_cells] cells new or resized"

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
if {[dict size $changed] > 0} {
    # The trunk's nets go again with them, as in the patch stage
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net getNonDefaultRule] ne "NULL" && $wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set extra_pins [chip_port_pins_out]
    chip_fill_and_route build/eco3/chip/reports/repair_${mode}_drc.rpt
    chip_port_pins_back $extra_pins
} else {
    filler_placement $::chip_fill_cells
}
check_antennas -report_file build/eco3/chip/reports/repair_${mode}_antennas.log
global_connect
check_placement -verbose
write_db $target

exec env CHIP_EXTRACT_DB=$target CHIP_EXTRACT_SPEF=build/eco3/chip/extract/${mode}_after.spef \
    openroad -no_init -exit -threads 4 flow/chip/extract.tcl > build/eco3/chip/extract/${mode}_after.log 2>@1
read_corner_spef build/eco3/chip/extract/${mode}_after.spef {slow fast}
lappend report [eco3_slacks after]
lappend report "ECO repair $mode: [llength $changed_cells] cells new or resized, [dict size $changed] nets routed again"
set stream [open build/eco3/chip/reports/repair_$mode.txt w]
puts $stream [join $report "\n"]
close $stream
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > build/eco3/chip/reports/repair_${mode}_after.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> build/eco3/chip/reports/repair_${mode}_after.txt

# ECO 3 chip: slew repair on the routed extraction
#
# The repair stage's repair_design saw each changed net as the patch had
# routed it. Its own routing then took net _13519_ from 0.170 to 0.183 pF,
# behind a nor2b_1 with loads 370 um away, and sign-off found 2.684 ns of
# slew there against the limit of 2.507 ns (seven pins over, with the D
# input of u_decoder.metric_addr[1] at 2.516 ns). This stage buffers such
# nets on the extraction of the unchained database and routes only the nets
# that it changes.

source flow/common/views.tcl
source flow/common/stage_report.tcl
source flow/chip/setup.tcl
source flow/eco3/keep_places.tcl

set source build/eco3/chip/unchain.odb
set target build/eco3/chip/slew.odb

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
exec env CHIP_EXTRACT_DB=$source CHIP_EXTRACT_SPEF=build/eco3/chip/extract/slew.spef \
    openroad -no_init -exit -threads 4 flow/chip/extract.tcl > build/eco3/chip/extract/slew.log 2>@1
remove_fillers
estimate_parasitics -placement
read_corner_spef build/eco3/chip/extract/slew.spef {slow fast}

proc eco3_slacks {label} {
    set line [format "ECO slew %s: setup WNS %.3f ns (slow), hold WNS %.3f ns (slow) %.3f ns (fast)" \
        $label [expr {[corner_slack slow max] * 1e9}] [expr {[corner_slack slow min] * 1e9}] \
        [expr {[corner_slack fast min] * 1e9}]]
    puts $line
    return $line
}
set report [list [eco3_slacks before]]
set_max_transition [expr {0.9 * 2.5074}] [current_design]
report_check_types -max_slew -max_capacitance -violators > build/eco3/chip/reports/slew_before.txt

set block [ord::get_db_block]
set start_cells [dict create]
set stream [open build/eco3/chip/reports/start_cells.txt]
foreach name [split [string trim [read $stream]] "\n"] {
    dict set start_cells $name 1
}
close $stream
if {[dict size $start_cells] == 0} {
    error "ECO slew: no start cell listed in build/eco3/chip/reports/start_cells.txt"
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

# A buffer beside the driver of each net whose pins come within 10% of
# the slew limit, the board-facing pads and ports aside, takes over all its
# loads.
# (repair_design here also mended four fanouts with buf_1 cells, one of
# them into the sequencer's sym_index tree, which left setup at -0.561 ns;
# sign-off counts no fanout miss on these nets.)
set stream [open build/eco3/chip/reports/slew_before.txt]
set lines [split [read $stream] "\n"]
close $stream
set section ""
set nets [dict create]
foreach line $lines {
    if {[string match "max slew*" $line]} {
        set section slew
    } elseif {[string match "max capacitance*" $line] || [string match "max fanout*" $line]} {
        set section other
    }
    if {$section ne "slew" || ![string match "*VIOLATED*" $line]} {
        continue
    }
    set name [lindex $line 0]
    if {[string match u_pads.* $name] || [string first / $name] < 0} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "ECO slew: no pin $name"
    }
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]] == 0} {
        dict set nets [get_full_name $net] $net
    }
}
set buffers 0
dict for {name net} $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $loads] == 0} {
        error "ECO slew: net $name has no single driver or no loads"
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco3_slew_$buffers -net_name eco3_slew_net_$buffers
    puts "ECO slew: sg13g2_buf_4 eco3_slew_$buffers before the [llength $loads] loads of $name"
    incr buffers
}
if {$buffers == 0} {
    error "ECO slew: no net within 10% of the slew limit in build/eco3/chip/reports/slew_before.txt"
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
chip_fill_and_route build/eco3/chip/reports/slew_drc.rpt
chip_port_pins_back $extra_pins
check_antennas -report_file build/eco3/chip/reports/slew_antennas.log
global_connect
check_placement -verbose
write_db $target

set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized "$name\t[lindex [dict get $before $name] 0]\t[[$inst getMaster] getName]"
    }
}
set stream [open build/eco3/chip/reports/slew_resized.txt w]
puts $stream [join $resized "\n"]
close $stream

exec env CHIP_EXTRACT_DB=$target CHIP_EXTRACT_SPEF=build/eco3/chip/extract/slew_after.spef \
    openroad -no_init -exit -threads 4 flow/chip/extract.tcl > build/eco3/chip/extract/slew_after.log 2>@1
read_corner_spef build/eco3/chip/extract/slew_after.spef {slow fast}
lappend report [eco3_slacks after]
lappend report "ECO slew: [llength $changed_cells] cells new or resized ([llength $resized] resized),\
    [dict size $changed] nets routed again"
set stream [open build/eco3/chip/reports/slew.txt w]
puts $stream [join $report "\n"]
close $stream
set_max_transition 2.5074 [current_design]
report_check_types -max_slew -max_capacitance -violators > build/eco3/chip/reports/slew_after.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 >> build/eco3/chip/reports/slew_after.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> build/eco3/chip/reports/slew_after.txt

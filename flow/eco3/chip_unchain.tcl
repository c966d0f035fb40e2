# ECO 3 chip: the repair's serial rebuffer cells taken out
#
# After the two timing rounds the last failing path, into the phase loop's
# operand_a_im, still ran through fourteen buf_1 in series within 10 um of
# each other, 1.5 ns of delay on one net, that repair_timing had left there.
# The inner cells of such chains go, each load moved onto its cell's input
# net. This is done by hand: remove_buffers on
# a routed database stopped the incremental global router (GRT-0703).

source flow/common/views.tcl
source flow/common/stage_report.tcl
source flow/chip/setup.tcl

set source build/eco3/chip/timing.odb
set target build/eco3/chip/unchain.odb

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

set block [ord::get_db_block]
set start_cells [dict create]
set stream [open build/eco3/chip/reports/start_cells.txt]
foreach name [split [string trim [read $stream]] "\n"] {
    dict set start_cells $name 1
}
close $stream
if {[dict size $start_cells] == 0} {
    error "ECO unchain: no start cell listed in build/eco3/chip/reports/start_cells.txt"
}

remove_fillers
global_route -start_incremental

# Inner cells of the ECO's rebuffer chains: a single load, driven by and
# driving another of them, all within 20 um. A first version that took out
# every single-load rebuffer cell within 20 um of its load (53) left setup at
# -0.247 ns, since some of them shielded an old gate from a long net.
proc eco3_chain_cell {inst} {
    set name [$inst getName]
    return [expr {[string match rebuffer* $name] && ![dict exists $::start_cells $name]}]
}

set merged [dict create]
set removed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name] || [dict exists $start_cells $name]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$output getBTerms]] > 0} {
        continue
    }
    set load [lindex $loads 0]
    set driver ""
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![eco3_chain_cell $driver] || ![eco3_chain_cell [$load getInst]]} {
        continue
    }
    lassign [$inst getLocation] x y
    lassign [[$load getInst] getLocation] lx ly
    lassign [$driver getLocation] dx dy
    set reach [ord::microns_to_dbu 20.0]
    if {abs($lx - $x) + abs($ly - $y) > $reach || abs($dx - $x) + abs($dy - $y) > $reach} {
        continue
    }
    $load disconnect
    $load connect $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict set merged [$input getName] 1
    lappend removed $name
}
puts "ECO unchain: [llength $removed] inner rebuffer cells of chains taken out, [dict size $merged] nets merged"

# The merged nets routed again
foreach name [dict keys $merged] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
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
chip_fill_and_route build/eco3/chip/reports/unchain_drc.rpt
chip_port_pins_back $extra_pins
check_antennas -report_file build/eco3/chip/reports/unchain_antennas.log
global_connect
check_placement -verbose
write_db $target

set stream [open build/eco3/chip/reports/unchain_removed.txt w]
puts $stream [join $removed "\n"]
close $stream

exec env CHIP_EXTRACT_DB=$target CHIP_EXTRACT_SPEF=build/eco3/chip/extract/unchain.spef \
    openroad -no_init -exit -threads 4 flow/chip/extract.tcl > build/eco3/chip/extract/unchain.log 2>@1
read_corner_spef build/eco3/chip/extract/unchain.spef {slow fast}
set line [format "ECO unchain: setup WNS %.3f ns (slow), hold WNS %.3f ns (slow) %.3f ns (fast)" \
    [expr {[corner_slack slow max] * 1e9}] [expr {[corner_slack slow min] * 1e9}] \
    [expr {[corner_slack fast min] * 1e9}]]
puts $line
set stream [open build/eco3/chip/reports/unchain.txt w]
puts $stream $line
puts $stream "ECO unchain: [llength $removed] inner rebuffer cells of chains taken out, [dict size $merged] nets merged"
close $stream
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > build/eco3/chip/reports/unchain_after.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> build/eco3/chip/reports/unchain_after.txt

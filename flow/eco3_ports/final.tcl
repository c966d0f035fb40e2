# ECO 3 chip with its ports on Metal5: on ECO 3's final database, each
# signal port's one pin moves from TopMetal2 to Metal5 in the same 70 x 70 um
# box of its bond pad, whose pin has that box on Metal2 to TopMetal2. Signals
# and their ports stay on Metal1 to Metal5 (the limits' routing top layer);
# the supply ports keep their pins on the grid's top metals. Nothing
# else changes: no cell, wire or via; the stage then writes the final
# database, DEF, netlist and extraction as ECO 3's final stage does.
#
# Environment: PORTS_IN (ECO 3's final database), PORTS_OUT (folder),
# LANE_VIEWS (the lane's final views)

source flow/common/views.tcl
source flow/common/stage_report.tcl
source flow/chip/setup.tcl

set in $::env(PORTS_IN)
set out $::env(PORTS_OUT)
chip_read_libs
read_db $in
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set port_layer [$tech findLayer Metal5]
set top [$port_layer getRoutingLevel]

set moved 0
set moved_lines {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        error "ports: port [$bterm getName] has [llength $bpins] pins"
    }
    set bpin [lindex $bpins 0]
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1} {
        error "ports: port [$bterm getName] has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    if {[[$box getTechLayer] getRoutingLevel] <= $top} continue
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set old_layer [[$box getTechLayer] getName]
    # The box must be a bond pad's on the port's own net, with the pad's pin
    # on Metal5 (the bond pad's LEF gives it the whole 70 x 70 um cell on Metal2
    # to TopMetal2), so that the pin on Metal5 lies on the pad's shape.
    set on_pad 0
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "pad" || [[$inst getMaster] getName] ne "bondpad_70x70"} continue
        set layers {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                lappend layers [[$geometry getTechLayer] getName]
            }
        }
        set cell [$inst getBBox]
        if {"Metal5" in $layers && [$cell xMin] <= [lindex $rect 0] && [$cell yMin] <= [lindex $rect 1] &&
            [$cell xMax] >= [lindex $rect 2] && [$cell yMax] >= [lindex $rect 3]} {
            set on_pad 1
        }
    }
    if {!$on_pad} {
        error "ports: the pin of [$bterm getName] does not lie on a Metal5 shape of its bond pad"
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $port_layer {*}$rect
    $bpin setPlacementStatus $status
    lappend moved_lines [format "%s\t%s\tMetal5\t%s" [$bterm getName] $old_layer \
        [join [lmap v $rect {format %.3f [ord::dbu_to_microns $v]}] " "]]
    incr moved
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} {
                error "ports: [$bterm getName] keeps a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
puts "ports: $moved port pins moved from TopMetal2 to Metal5"
if {$moved == 0} {
    error "ports: no port pin above Metal5 in $in"
}

set ::clock_tree_built 1
set ::chip_mode func
chip_read_constraints flow/chip/uruk_chip.sdc 0
set_propagated_clock [all_clocks]
global_connect
file mkdir $out/final $out/reports
# Each moved port: name, layer before, layer after, box in um (the ECO's
# [frozen] table lists these ports, flow/eco3/frozen.py)
set f [open $out/reports/ports.txt w]
puts $f [join $moved_lines "\n"]
close $f
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/final/uruk_chip.v

# Extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $out/final/uruk_chip.spef
read_corner_spef $out/final/uruk_chip.spef {slow fast}
puts [format "ports final: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
    [expr {[corner_slack slow max] * 1e9}] [expr {[corner_slack fast min] * 1e9}]]
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $out/reports/final.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $out/reports/final.txt

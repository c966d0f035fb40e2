# ECO 1 on the routed 1.0 chip: the new cones and registers from cones.py,
# placed among locked cells, and only the changed nets routed again

source flow/common/views.tcl
source flow/common/stage_report.tcl
source flow/chip/setup.tcl

chip_read_libs
read_db $::env(ECO1_START)
set ::clock_tree_built 1
set ::chip_mode func
chip_read_constraints flow/chip/uruk_chip.sdc 0
set_propagated_clock [all_clocks]
set_kit_wire_rc
set_kit_dont_use
chip_set_routing
set_dont_use [get_lib_cells sg13g2_IOPad*]

set eco_block [ord::get_db_block]
set eco_db [ord::get_db]
set eco_new_insts {}
set eco_new_names [dict create]
set eco_touched [dict create]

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

# An added register is stitched into the chain just ahead of the nearest
# flop on its own clock leaf, so that the shift hop stays on one leaf.
proc eco_register_create {name master x y pins} {
    set inst [odb::dbInst_create $::eco_block [$::eco_db findMaster $master] $name]
    foreach {pin net} $pins {
        eco_attach $inst $pin [eco_net $net]
    }
    eco_place $inst $x $y
    set clock [[$inst findITerm CLK] getNet]
    set best ""
    set best_distance 0
    foreach iterm [$clock getITerms] {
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
        error "ECO: no scan flop on the clock net [$clock getName] of $name"
    }
    set scan_in [[$best findITerm SCD] getNet]
    set scan_enable [[$best findITerm SCE] getNet]
    eco_attach $inst SCD $scan_in
    eco_attach $inst SCE $scan_enable
    eco_attach $best SCD [[$inst findITerm Q] getNet]
    puts "ECO: $name on [$clock getName], in the chain ahead of [$best getName]"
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
    odb::dbInst_destroy $inst
}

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
set eco_scan_stitches {}
set eco_removed {}
source $::env(ECO1_EDITS)

# The stricter antenna deck of the kit's notes for this flow marked the gate
# behind A_DIN[8] of u_decoder.u_forward_low at a cumulative ratio of 201.5
# against its 200 on the 1.0 GDS, with no diode on the net. A diode beside
# the pin, on the SRAM's bottom edge, clears it.
set din [[eco_inst u_decoder.u_forward_low.u_macro] findITerm {A_DIN[8]}]
set din_box [$din getBBox]
eco_inst_create eco1_antenna_din8 sg13g2_antennanp [$din_box xMin] [expr {[$din_box yMin] - 4000}] \
    [list A [[$din getNet] getName]]
puts "ECO: diode on [[$din getNet] getName] at u_decoder.u_forward_low A_DIN\[8\]"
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
        if {$nx != $x || $ny != $y || $master ne [[$inst getMaster] getName]} {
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
set extra_pins [chip_port_pins_out]
chip_fill_and_route build/eco1/reports/patch_drc.rpt
chip_port_pins_back $extra_pins
check_antennas -report_file build/eco1/reports/patch_antennas.log
global_connect
check_placement -verbose

set stream [open build/eco1/reports/patch_nets.txt w]
dict for {name net} $eco_touched {
    puts $stream $name
}
close $stream
set stream [open build/eco1/reports/scan_stitches.txt w]
foreach stitch $eco_scan_stitches {
    puts $stream [join $stitch "\t"]
}
close $stream
write_db build/eco1/patch.odb

# ECO 3 chip: area paid back by start cells downsized in place
#
# The patch removed 3,502 um2 net, but the repair, slew and split stages
# and the lanes' own gates (+365 um2 in each) took the flat utilization to
# 53.0035% (own area check on the split stage's database, 145 um2 over the
# 53% target). Start cells with 1.0 ns of setup slack take the next
# smaller drive of their master where they stand, the largest savings
# first, where every net of the cell has that slack at its driver (a first
# round that looked at the outputs only rerouted an input net on the phase
# loop's operand path and left -0.008 ns), each kept only if its output
# keeps 0.75 ns and no slew or
# capacitance limit breaks, until ECO3_PAYBACK_UM2 is recovered. A cell
# that drives more than four loads, a clock pin or a macro is left alone:
# the first round slowed a driver of u_sample_buffer.u_sram1's A_DIN[3] to
# 0.670 ns at sign-off against the SRAM's 0.595 ns, which the flow, with
# the swapped cell's net on placement estimates, had not seen.

source flow/common/views.tcl
source flow/common/stage_report.tcl
source flow/chip/setup.tcl

set source build/eco3/chip/split.odb
set target build/eco3/chip/payback.odb
set needed $::env(ECO3_PAYBACK_UM2)
set most $::env(ECO3_PAYBACK_CELLS)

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
exec env CHIP_EXTRACT_DB=$source CHIP_EXTRACT_SPEF=build/eco3/chip/extract/payback.spef \
    openroad -no_init -exit -threads 4 flow/chip/extract.tcl > build/eco3/chip/extract/payback.log 2>@1
remove_fillers
estimate_parasitics -placement
read_corner_spef build/eco3/chip/extract/payback.spef {slow fast}

proc eco3_slacks {label} {
    set line [format "ECO payback %s: setup WNS %.3f ns (slow), hold WNS %.3f ns (slow) %.3f ns (fast)" \
        $label [expr {[corner_slack slow max] * 1e9}] [expr {[corner_slack slow min] * 1e9}] \
        [expr {[corner_slack fast min] * 1e9}]]
    puts $line
    return $line
}
set report [list [eco3_slacks before]]

# The ECO 2 helpers: smaller masters, areas, loads and limit counts
source flow/eco2/edit.tcl

set start_cells [dict create]
set stream [open build/eco3/chip/reports/start_cells.txt]
foreach name [split [string trim [read $stream]] "\n"] {
    dict set start_cells $name 1
}
close $stream
if {[dict size $start_cells] == 0} {
    error "ECO payback: no start cell listed in build/eco3/chip/reports/start_cells.txt"
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        [$bterm getNet] setDoNotTouch 1
    }
}
global_route -start_incremental

set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $start_cells $name] || [$inst isDoNotTouch]} {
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
    # Every net of the cell is routed again, so each net's driver, whose
    # slack covers all its loads, must have the margin
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {![$iterm isOutputSignal]} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
                set skip 1
                continue
            }
            set driver_slack [get_property [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
            if {$driver_slack eq "" || $driver_slack eq "INF" || $driver_slack < 1.0} {
                set skip 1
            }
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]] || [eco_net_loads $net] > 4} {
            set skip 1
        }
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] in {CLK GATE} || [[[$load getInst] getMaster] isBlock]} {
                set skip 1
            }
        }
        set pin_slack [get_property [sta::find_pin $name/[[$iterm getMTerm] getName]] slack_max]
        if {$pin_slack eq "" || $pin_slack eq "INF"} {
            set skip 1
        } else {
            set slack [expr {min($slack, $pin_slack)}]
        }
    }
    if {$skip || $slack < 1.0} {
        continue
    }
    set saving [expr {[eco_master_area $master] - [eco_master_area $smaller]}]
    if {$saving > 0} {
        lappend candidates [list $saving $name $slack]
    }
}
set candidates [lsort -index 1 $candidates]
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "ECO payback: [llength $candidates] start cells could be downsized with 1.0 ns of setup slack"

set limits [eco_limit_count]
set recovered 0.0
set resized {}
set touched [dict create]
foreach candidate $candidates {
    if {$recovered >= $needed || [llength $resized] >= $most} {
        break
    }
    lassign $candidate saving name slack
    set inst [$block findInst $name]
    set was [[$inst getMaster] getName]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [sta::find_pin $name/[[$iterm getMTerm] getName]]
        }
    }
    set cell [sta::find_instance $name]
    replace_cell $cell [[eco_smaller_master [$inst getMaster]] getName]
    set now [get_property $output slack_max]
    if {[eco_limit_count] > $limits || $now < 0.75} {
        replace_cell $cell $was
        continue
    }
    set recovered [expr {$recovered + $saving}]
    lappend resized "$name\t$was\t[[$inst getMaster] getName]\t[format %.2f $saving]\t[format %.3f $now]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
lappend report [format "ECO payback: %d start cells downsized, %.2f um2 recovered of %.2f" \
    [llength $resized] $recovered $needed]
puts [lindex $report end]
if {$recovered < $needed} {
    error "ECO payback: downsizing recovered [format %.2f $recovered] um2 of [format %.2f $needed]"
}
set stream [open build/eco3/chip/reports/payback_resized.txt w]
puts $stream [join $resized "\n"]
close $stream

# A smaller master fits where the larger one stood; the pins' nets are
# routed again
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
chip_fill_and_route build/eco3/chip/reports/payback_drc.rpt
chip_port_pins_back $extra_pins
check_antennas -report_file build/eco3/chip/reports/payback_antennas.log
global_connect
check_placement -verbose
write_db $target

exec env CHIP_EXTRACT_DB=$target CHIP_EXTRACT_SPEF=build/eco3/chip/extract/payback_after.spef \
    openroad -no_init -exit -threads 4 flow/chip/extract.tcl > build/eco3/chip/extract/payback_after.log 2>@1
read_corner_spef build/eco3/chip/extract/payback_after.spef {slow fast}
lappend report [eco3_slacks after]
lappend report "ECO payback: [dict size $touched] nets routed again"
set stream [open build/eco3/chip/reports/payback.txt w]
puts $stream [join $report "\n"]
close $stream
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > build/eco3/chip/reports/payback_after.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> build/eco3/chip/reports/payback_after.txt

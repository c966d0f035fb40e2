# Wires of the nets that set the chip's timing, for the metal fill to keep clear of

source flow/common/views.tcl
source flow/common/stage_report.tcl
source flow/x4/chip/setup.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set database [setting CHIP_CRITICAL_DB build/x4/chip/final.odb]
set parasitics [setting CHIP_CRITICAL_SPEF build/x4/chip/final/uruk_chip_x4.spef]
set mode [setting CHIP_CRITICAL_MODE func]
set output [setting CHIP_CRITICAL_SHAPES build/x4/chip/final/critical_$mode.txt]

# Margins in ns
# Grounded fill took up to 0.168 ns of worst setup and 0.215 ns at one of
# the worst endpoints, and moved worst hold by 0.015 ns, on the flat chip.
# The flow's nominal extraction reads 0.38 ns more setup slack at slow than
# sign-off's (0.468 against 0.084 ns), so a path that the fill could take
# under sign-off's zero stands under 0.6 ns here; 0.8 ns leaves 0.2 ns of
# room. Hold takes the fill's worst change three times over.
set setup_margin [setting CHIP_CRITICAL_SETUP 0.8]
set hold_margin [setting CHIP_CRITICAL_HOLD 0.05]

foreach path [list $database $parasitics] {
    if {![file exists $path]} {
        error "critical nets: $path does not exist"
    }
}
if {[file mtime $parasitics] < [file mtime $database]} {
    error "critical nets: $parasitics is older than $database"
}
if {$mode ni {func scan}} {
    error "critical nets: unknown mode $mode"
}

chip_read_libs
read_db $database
set ::chip_mode $mode
chip_read_constraints flow/x4/chip/uruk_chip_x4.sdc 0
set_propagated_clock [all_clocks]
read_spef $parasitics

set setup_worst [expr {[corner_slack slow max] * 1e9}]
set hold_worst [expr {[corner_slack fast min] * 1e9}]
puts [format "critical nets: %s, worst setup %.3f ns at slow, worst hold %.3f ns at fast" $mode $setup_worst $hold_worst]

# A pin's slack is that of the worst path through it at either corner, so
# setup at fast and hold at slow count too (in scan, setup is worse at
# fast). Ports are left out: each joins its bond pad to its pad cell
# without a wire, and the ports that the constraints hold constant
# (scan_en, test_mode) read slacks that no path has.
proc pin_slacks {min_max} {
    set slacks [dict create]
    foreach pin [get_pins -hierarchical *] {
        set slack [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            dict set slacks [get_full_name $pin] $slack
        }
    }
    return $slacks
}

set chosen [dict create]
foreach {kind min_max margin} [list setup max $setup_margin hold min $hold_margin] {
    set slacks [pin_slacks $min_max]
    if {![dict size $slacks]} {
        error "critical nets: no pin has a $kind slack"
    }
    set lowest [tcl::mathfunc::min {*}[dict values $slacks]]
    set worst [expr {min([corner_slack slow $min_max], [corner_slack fast $min_max]) * 1e9}]
    if {abs($lowest - $worst) > 0.001} {
        error [format "critical nets: the pins' worst %s slack, %.4f ns, is not the design's %.4f ns" $kind $lowest $worst]
    }
    set count 0
    foreach net [get_nets *] {
        set worst 1e9
        foreach pin [get_pins -quiet -of_objects $net] {
            if {$pin eq "NULL"} continue
            set name [get_full_name $pin]
            if {[dict exists $slacks $name] && [dict get $slacks $name] < $worst} {
                set worst [dict get $slacks $name]
            }
        }
        if {$worst < $margin} {
            dict set chosen [[sta::sta_to_db_net $net] getName] $kind
            incr count
        }
    }
    puts [format "critical nets: %d nets on %s paths under %.3f ns" $count $kind $margin]
}

# Clock network, from the pads through the trunk, the taps, the gates and muxes
set clock_count 0
foreach net [sta::find_all_clk_nets] {
    dict set chosen [$net getName] clock
    incr clock_count
}
if {!$clock_count} {
    error "critical nets: no clock net in $mode"
}
puts "critical nets: $clock_count clock nets"

# Wire rectangles by layer, in database units from the die's origin. A
# segment reaches half its width past each end point. The router's patches
# lie on the wires that they mend, well inside the fill's keep-out, and are
# left out, since the decoder gives their boxes to Tcl only by reference.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metals {Metal1 Metal2 Metal3 Metal4 Metal5}
set decoder [odb::dbWireDecoder]
set codes [dict create]
foreach code {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA} {
    dict set codes [set ::odb::dbWireDecoder_$code] $code
}

set stream [open $output.part w]
puts $stream [format "# %s: setup under %.3f ns, hold under %.3f ns, clock nets" $mode $setup_margin $hold_margin]
set written [dict create]
set unrouted {}

proc put_box {layer x1 y1 x2 y2} {
    set name [$layer getName]
    if {$name ni $::metals} {
        return
    }
    puts $::stream "$name [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]"
    dict incr ::written $name
}

proc put_via {via x y} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        put_box $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

dict for {name kind} $chosen {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "critical nets: no net $name in $database"
    }
    # A port's net joins its bond pad to its pad cell without a wire.
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set cells [lmap iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isPad] || [$master isCover]} continue
            set master
        }]
        if {[llength $cells] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getSWires]]} {
            lappend unrouted $name
        }
        continue
    }
    $decoder begin $wire
    set layer NULL
    set width 0
    set last {}
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {![dict exists $codes $code]} continue
        switch [dict get $codes $code] {
            PATH - JUNCTION - SHORT - VWIRE {
                set layer [$decoder getLayer]
                set rule [$decoder getRule]
                set width [expr {$rule ne "NULL" ? [$rule getWidth] : [$layer getWidth]}]
                set last {}
            }
            POINT - POINT_EXT {
                set point [$decoder getPoint]
                if {[llength $last]} {
                    set half [expr {$width / 2}]
                    lassign $last x1 y1
                    lassign $point x2 y2
                    put_box $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                        [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]
                }
                set last [lrange $point 0 1]
            }
            VIA - TECH_VIA {
                set via [expr {[dict get $codes $code] eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                if {[llength $last]} {
                    put_via $via {*}$last
                }
                set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
                set rule NULL
                set width [$layer getWidth]
            }
        }
    }
}
close $stream

set kinds [dict create]
dict for {name kind} $chosen {
    dict incr kinds $kind
}
if {[llength $unrouted]} {
    error "critical nets: [llength $unrouted] chosen nets have no routed wire in $database: [join $unrouted {, }]"
}
if {![dict size $written]} {
    error "critical nets: no wire of the [dict size $chosen] chosen nets lies on Metal1 to Metal5"
}
file rename -force $output.part $output
puts "critical nets: [dict size $chosen] nets ([join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]), [join [lmap {name count} $written {format "%s %d" $name $count}] {, }] rectangles in $output"

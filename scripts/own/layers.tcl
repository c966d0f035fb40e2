# Signal and clock wires of a routed database on Metal5 and below

set path [expr {[info exists ::env(OWN_DB)] ? $::env(OWN_DB) : "build/chip/final.odb"}]

proc fail {message} {
    puts "FAIL layers: $message"
    exit 1
}

if {![file exists $path]} {
    fail "$path does not exist"
}
if {[catch {read_db $path} message]} {
    fail "$path cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$path holds no block"
}
set level [$block getName]
set metal5 [[ord::get_db_tech] findLayer Metal5]
if {$metal5 eq "NULL"} {
    fail "$path has no Metal5 in its technology"
}
set top [$metal5 getRoutingLevel]

# Shapes by layer
# A via counts on its cut layer and reaches as high as its top layer. A
# patch counts as a segment.
set nets 0
set segments 0
set vias 0
set highest 0
set layer_counts [dict create]
set above [dict create]

proc count {net layer reach} {
    global top highest layer_counts above
    dict incr layer_counts [$layer getName]
    set level [$reach getRoutingLevel]
    if {$level > $highest} {
        set highest $level
    }
    if {$level > $top} {
        dict update above [$net getName] counts {
            dict incr counts [$layer getName]
        }
    }
}

proc count_via {net via} {
    set reach [$via getTopLayer]
    count $net [$reach getLowerLayer] $reach
}

# Routed and special wires
# After a junction the next point ends a segment, since the path starts
# at an existing point; after a new path it only starts one.
set decoder [odb::dbWireDecoder]
set opcodes [dict create]
foreach opcode {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT} {
    dict set opcodes [set ::odb::dbWireDecoder_$opcode] $opcode
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr nets
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        set started 0
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {![dict exists $opcodes $opcode]} continue
            switch [dict get $opcodes $opcode] {
                PATH {
                    set started 0
                }
                JUNCTION - SHORT - VWIRE {
                    set started 1
                }
                POINT - POINT_EXT {
                    if {$started} {
                        count $net [$decoder getLayer] [$decoder getLayer]
                        incr segments
                    }
                    set started 1
                }
                TECH_VIA {
                    count_via $net [$decoder getTechVia]
                    incr vias
                    set started 1
                }
                VIA {
                    count_via $net [$decoder getVia]
                    incr vias
                    set started 1
                }
                RECT {
                    count $net [$decoder getLayer] [$decoder getLayer]
                    incr segments
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                count_via $net $via
                incr vias
            } else {
                count $net [$box getTechLayer] [$box getTechLayer]
                incr segments
            }
        }
    }
}

if {$nets == 0} {
    fail "no signal or clock net in $level ($path)"
}
if {$segments == 0} {
    fail "no routed wire on the $nets signal and clock nets of $level ($path)"
}

# Port pins on the bond pads
# These are pins, not wires: each port's one pin lies on its pad cell's
# pin above Metal5, in the same box.
set port_pins 0
set on_pads 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] <= $top} continue
            incr port_pins
            foreach iterm [[$bterm getNet] getITerms] {
                set cover [$iterm getBBox]
                if {[[[$iterm getInst] getMaster] isCover] && [$cover xMin] == [$box xMin] && [$cover yMin] == [$box yMin]
                    && [$cover xMax] == [$box xMax] && [$cover yMax] == [$box yMax]} {
                    incr on_pads
                    break
                }
            }
        }
    }
}

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[dict exists $layer_counts [$layer getName]]} {
        lappend layers "[$layer getName] [dict get $layer_counts [$layer getName]]"
    }
}
puts "NOTE layers $level: [join $layers {, }]"
puts "NOTE layers $level: $port_pins port pins above Metal5, $on_pads of them on a bond pad's pin, not judged here"

if {[dict size $above]} {
    set shapes 0
    set named {}
    foreach net [lsort [dict keys $above]] {
        set counts [dict get $above $net]
        set shapes [expr {$shapes + [tcl::mathop::+ {*}[dict values $counts]]}]
        if {[llength $named] < 5} {
            lappend named "$net ([join [lmap {name number} $counts {format "%s %d" $name $number}] {, }])"
        }
    }
    fail [format "%d of %d nets of %s with %d shapes above Metal5: %s%s" [dict size $above] $nets $level $shapes \
        [join $named {; }] [expr {[dict size $above] > 5 ? " and [expr {[dict size $above] - 5}] more" : ""}]]
}

set name [[[ord::get_db_tech] findRoutingLayer $highest] getName]
puts "PASS layers: $nets nets, $segments segments and $vias vias in $level, highest layer $name"

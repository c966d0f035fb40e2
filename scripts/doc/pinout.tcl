# Pinout table of the routed chip for the integration notes, in reStructuredText

if {[info exists ::env(PINOUT_DB)]} {
    set database $::env(PINOUT_DB)
} else {
    set database build/chip/final.odb
}
if {![file exists $database]} {
    error "pinout: $database does not exist"
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]

proc microns {value} {
    format %.1f [ord::dbu_to_microns $value]
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest die edge
proc edge_of {box} {
    lassign [centre $box] x y
    set die $::die
    set distances [list \
        south [expr {$y - [$die yMin]}] \
        north [expr {[$die yMax] - $y}] \
        west [expr {$x - [$die xMin]}] \
        east [expr {[$die xMax] - $x}]]
    set best ""
    foreach {edge distance} $distances {
        if {$best eq "" || $distance < $nearest} {
            set best $edge
            set nearest $distance
        }
    }
    return $best
}

proc pad_kind {master} {
    switch -regexp -matchvar match -- $master {
        {^sg13g2_IOPadIn$} { return input }
        {^sg13g2_IOPadOut(\d+)mA$} { return "output, [lindex $match 1] mA" }
        {^sg13g2_IOPad(Vdd|Vss)$} { return "core supply" }
        {^sg13g2_IOPadIO(Vdd|Vss)$} { return "I/O supply" }
    }
    error "pinout: unknown pad cell $master"
}

# Pads and their bond pads
# A pad is named after the net of its bond pad: the port for a signal pad,
# the supply net for the others.
set pads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [string match *Filler* [$master getName]] || [string match *Corner* [$master getName]]} {
        continue
    }
    set bond [$block findInst IO_BOND_[$inst getName]]
    if {$bond eq "NULL"} {
        error "pinout: no bond pad for [$inst getName]"
    }
    set net [[$bond findITerm pad] getNet]
    if {$net eq "NULL"} {
        error "pinout: the bond pad of [$inst getName] is on no net"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] == 1} {
        set pin [[lindex $bterms 0] getName]
    } else {
        set pin [$net getName]
    }
    set box [$inst getBBox]
    set edge [edge_of $box]
    lassign [centre $box] x y
    set key [dict get {south 0 east 1 north 2 west 3} $edge]
    # Counter-clockwise seen from above: east along the south edge, north
    # along the east edge, west along the north edge, south along the west
    set along [dict get [list south $x east $y north [expr {-$x}] west [expr {-$y}]] $edge]
    lappend pads [list $key $along $edge $pin [$master getName] [pad_kind [$master getName]] \
        [$inst getName] [centre $box] [centre [$bond getBBox]]]
}
if {[llength $pads] != 64} {
    error "pinout: [llength $pads] pads, not 64"
}
foreach edge {south east north west} {
    set count [llength [lsearch -all -index 2 $pads $edge]]
    if {$count != 16} {
        error "pinout: $count pads on the $edge edge, not 16"
    }
}
set pads [lsort -integer -index 0 [lsort -integer -index 1 $pads]]

# Table
set rows [list [list pad edge pin cell kind instance "I/O cell centre, um" "bond pad centre, um"]]
set number 0
foreach pad $pads {
    lassign $pad key along edge pin master kind name cell bond
    incr number
    lappend rows [list $number $edge "``$pin``" $master $kind "``$name``" \
        "[microns [lindex $cell 0]], [microns [lindex $cell 1]]" \
        "[microns [lindex $bond 0]], [microns [lindex $bond 1]]"]
}
set widths {}
foreach column [lindex $rows 0] {
    lappend widths 0
}
foreach row $rows {
    set index 0
    foreach field $row {
        lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
        incr index
    }
}
set rule [join [lmap width $widths { string repeat = $width }] " "]
proc table_row {row widths} {
    set fields {}
    foreach field $row width $widths {
        lappend fields [format %-*s $width $field]
    }
    string trimright [join $fields " "]
}
puts $rule
puts [table_row [lindex $rows 0] $widths]
puts $rule
foreach row [lrange $rows 1 end] {
    puts [table_row $row $widths]
}
puts $rule

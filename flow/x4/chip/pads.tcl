# Package order of the pads, read from the interface specification
proc chip_pad_order {document} {
    set file [open $document]
    set text [read $file]
    close $file

    # The table under the heading "Pads", up to the next heading: one row an
    # edge, continued on indented lines
    set lines [split $text "\n"]
    set start [expr {[lsearch -exact $lines Pads] + 2}]
    set section {}
    foreach line [lrange $lines $start end] next [lrange $lines [expr {$start + 1}] end] {
        if {[regexp {^=+$} $next]} break
        lappend section $line
    }
    set order {}
    set edge ""
    foreach line $section {
        if {[regexp {^=+ +=+$} $line] || [regexp {^edge +order} $line]} {
            continue
        }
        if {[regexp {^(south|west|north|east) +(.*)$} $line -> edge rest]} {
            set line $rest
        } elseif {$edge eq "" || ![regexp {^ +(.*)$} $line -> line]} {
            continue
        }
        foreach item [split $line ","] {
            set item [string trim $item]
            if {$item eq ""} {
                continue
            }
            dict lappend order $edge [string map {`` ""} $item]
        }
    }
    foreach edge {south west north east} {
        if {![dict exists $order $edge] || [llength [dict get $order $edge]] != 16} {
            error "pads: $document does not give 16 pads on the $edge edge"
        }
    }
    return $order
}

# Supply pad masters by the names that the table uses
set chip_supply_masters {
    VDD sg13g2_IOPadVdd
    VSS sg13g2_IOPadVss
    IOVDD sg13g2_IOPadIOVdd
    IOVSS sg13g2_IOPadIOVss
}

# The pad cell whose pad pin is on the net of a top-level port
proc chip_pad_of_port {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "pads: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isPad] && [[$iterm getMTerm] getName] eq "pad"} {
            return [$iterm getInst]
        }
    }
    error "pads: port $port reaches no pad cell"
}

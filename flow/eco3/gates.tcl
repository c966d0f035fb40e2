# ECO 3 clock gates in the database. cones.py gives one gate for each
# enable of the new RTL and the registers behind it; each gate is cloned
# once for every clock leaf that its registers sit on.
#
# Where every flop of a small leaf (buf_1 or buf_2) is behind the gate, the
# clone takes the leaf buffer's place on the parent net: the leaf keeps its wire and its dummy
# loads, the buffer's power goes, and the clone's delay stands in for the
# buffer's instead of adding to it. The other flops are clustered by place,
# at most eight to a clone. A clone hangs beside the leaf buffer that clocks
# most of its flops, on that buffer's parent net, where the parent has a
# sink to spare under the kit's fanout limit of 8, and else behind it on the
# leaf.

set eco_gates [dict create]
set eco_gate_sinks [dict create]
set eco_gate_lines {}
set eco_gate_leaves {}

proc eco_gate_create {name master x y pins} {
    dict set ::eco_gates $name [list $master $x $y $pins]
}

proc eco_clock_move {flop gclk} {
    dict lappend ::eco_gate_sinks $gclk $flop
}

# A clone's test enable is the scan enable of the first of its flops, so
# that the clones spread over the scan enable's buffer tree: all on the one
# net that cones.py names, they took it to 3.0 ns of slew at the slow corner
# (limit 2.5 ns), which repair in function mode leaves alone, since scan_en
# is held there.
proc eco_gate_clone {name master pins clock gclk x y flops} {
    set inst [odb::dbInst_create $::eco_block [$::eco_db findMaster $master] $name]
    eco_attach $inst GATE [eco_net [dict get $pins GATE]]
    set scan_enable [[[lindex $flops 0] findITerm SCE] getNet]
    if {$scan_enable eq "NULL"} {
        error "ECO: [[lindex $flops 0] getName] has no scan enable"
    }
    eco_attach $inst SCE $scan_enable
    eco_attach $inst CLK $clock
    eco_attach $inst GCLK $gclk
    $gclk setSigType CLOCK
    eco_place $inst $x $y
    return $inst
}

# Flops on leaves that the gate does not take whole, in clusters of at most
# eight within 35 um of the cluster's first flop, taken along rows of 40 um
# that run in turn from each side. The kit's one gate size reaches the clock
# slew limit of 150 ps at about 34 fF, eight clock pins and 100 um of wire
# (a first patch with runs of eight along the rows, some over 100 um
# across, reached 227 ps; clusters within 25 um took 72 clones for the
# lane's 148 flops, and their area could not be paid back).
proc eco_gate_clusters {flops} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {int([ord::dbu_to_microns $y] / 40.0)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop $x $y]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set reach [ord::microns_to_dbu 35.0]
    set clusters {}
    while {[llength $keyed] > 0} {
        lassign [lindex $keyed 0] row along seed sx sy
        set near {}
        foreach entry $keyed {
            lassign $entry row along flop x y
            set distance [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$distance <= $reach} {
                lappend near [list $distance $flop]
            }
        }
        set cluster {}
        foreach entry [lrange [lsort -integer -index 0 $near] 0 7] {
            lappend cluster [lindex $entry 1]
        }
        set rest {}
        foreach entry $keyed {
            if {[lsearch -exact $cluster [lindex $entry 2]] < 0} {
                lappend rest $entry
            }
        }
        set keyed $rest
        lappend clusters $cluster
    }
    return $clusters
}

# A leaf buffer that the clones leave with no sink but the tree's dummy
# loads goes, with them
proc eco_gate_empty_leaves {leaves} {
    foreach leaf_name [lsort -unique $leaves] {
        set leaf [$::eco_block findNet $leaf_name]
        if {$leaf eq "NULL"} {
            continue
        }
        set dummies {}
        set sinks 0
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[string match clkload* [[$iterm getInst] getName]]} {
                lappend dummies [[$iterm getInst] getName]
            } else {
                incr sinks
            }
        }
        set driver [eco_net_driver $leaf]
        if {$sinks > 0 || $driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
            continue
        }
        set driver_name [$driver getName]
        foreach dummy $dummies {
            eco_inst_remove $dummy
            lappend ::eco_gate_lines [list - emptied $dummy $leaf_name]
        }
        eco_inst_remove $driver_name
        lappend ::eco_gate_lines [list - emptied $driver_name $leaf_name]
    }
}

proc eco_gate_clones {report} {
    dict for {name entry} $::eco_gates {
        lassign $entry master x y pins
        set gclk_name [dict get $pins GCLK]
        if {![dict exists $::eco_gate_sinks $gclk_name]} {
            error "ECO: gate $name has no registers"
        }

        # Flops by their leaf
        set by_leaf [dict create]
        foreach flop [dict get $::eco_gate_sinks $gclk_name] {
            set inst [eco_inst $flop]
            dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $inst
        }

        # Whole leaves: the clone in the leaf buffer's place
        set index 0
        set pool {}
        dict for {leaf_name flops} $by_leaf {
            set leaf [eco_net $leaf_name]
            set others 0
            foreach iterm [$leaf getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set sink [$iterm getInst]
                if {![string match clkload* [$sink getName]] && [lsearch -exact $flops $sink] < 0} {
                    incr others
                }
            }
            set driver [eco_net_driver $leaf]
            if {$others > 0 || $driver eq "" || ![regexp {^sg13g2_buf_[12]$} [[$driver getMaster] getName]]} {
                lappend pool {*}$flops
                continue
            }
            set clone [expr {$index == 0 ? $name : "${name}_$index"}]
            incr index
            set parent [[$driver findITerm A] getNet]
            set driver_name [$driver getName]
            lassign [$driver getLocation] bx by
            eco_inst_remove $driver_name
            eco_gate_clone $clone $master $pins $parent $leaf $bx $by $flops
            lappend ::eco_gate_lines [list $clone replaces $driver_name [$parent getName] $leaf_name [llength $flops]]
        }

        # The rest: each cluster's clone on the leaf of most of its flops
        foreach flop $pool {
            lappend ::eco_gate_leaves [[[$flop findITerm CLK] getNet] getName]
        }
        foreach cluster [eco_gate_clusters $pool] {
            set clone [expr {$index == 0 ? $name : "${name}_$index"}]
            set net_name [expr {$index == 0 ? $gclk_name : "${gclk_name}_$index"}]
            if {$index > 0} {
                eco_net_create $net_name
            }
            incr index
            set votes [dict create]
            set sx 0
            set sy 0
            foreach flop $cluster {
                dict incr votes [[[$flop findITerm CLK] getNet] getName]
                lassign [$flop getLocation] fx fy
                incr sx $fx
                incr sy $fy
            }
            set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            set leaf [eco_net $leaf_name]
            set gclk [eco_net $net_name]
            set count [llength $cluster]

            # The leaf buffer's parent net, where it has a sink to spare, so
            # that the clone stands level with the leaf buffers
            set source $leaf
            set mode behind
            set driver [eco_net_driver $leaf]
            if {$driver ne "" && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
                set parent [[$driver findITerm A] getNet]
                if {[eco_net_loads $parent] < 8} {
                    set source $parent
                    set mode beside
                }
            }
            eco_gate_clone $clone $master $pins $source $gclk [expr {$sx / $count}] [expr {$sy / $count}] $cluster
            foreach flop $cluster {
                eco_attach $flop CLK $gclk
            }
            set driver_name [expr {$driver eq "" ? "-" : [$driver getName]}]
            lappend ::eco_gate_lines [list $clone $mode $driver_name [$source getName] $net_name $count \
                [dict size $votes]]
        }

        # The gate's own net, if no clone took it
        set net [$::eco_block findNet $gclk_name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }

    eco_gate_empty_leaves $::eco_gate_leaves

    set stream [open $report w]
    foreach line $::eco_gate_lines {
        puts $stream [join $line "\t"]
    }
    close $stream
    set replaced [llength [lsearch -all -index 1 $::eco_gate_lines replaces]]
    set emptied [llength [lsearch -all -index 1 $::eco_gate_lines emptied]]
    puts "ECO: [dict size $::eco_gates] gates, [expr {[llength $::eco_gate_lines] - $emptied}] clones,\
        $replaced in a leaf buffer's place, $emptied leaf buffers left without sinks taken out"
}

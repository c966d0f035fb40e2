# uruk_chip floorplan: outline, pad ring, macros placed from the data flow

source flow/common/views.tcl
source flow/common/stage_report.tcl
source flow/chip/setup.tcl
source flow/chip/pads.tcl

chip_read_lefs
chip_read_libs
read_verilog build/chip/synth.v
link_design uruk_chip
chip_read_constraints
set_kit_wire_rc
set_kit_dont_use
set block [ord::get_db_block]

# Ties and synthesis buffers
# Each tied pin gets a tie cell of its own, shared after global placement,
# and the buffers that ABC inserted go: repair puts back those that the
# placement needs.
repair_tie_fanout -separation 2 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
remove_buffers
lassign [chip_cell_area] logic_cells logic_area
puts [format "Synthesized chip level without ABC buffers: %d core cells, %.0f um2" $logic_cells $logic_area]

# Outline
# Counted flat at 53%, the core holds the chip's own cells after repair
# (597,587 um2, placed in the first, smaller outline), two lanes' cells
# after their clock tree and hold repair (2 x 354,869 um2) and the eight
# SRAMs (four 784.48 x 191.34, two 236.80 x 191.34, two 784.48 x 118.78:
# 877,388 um2). That is 2,184,713 um2, so the core is 4.12 mm2, 2,030.3 um
# square. On the site and row grids it is 4,230 sites by 538 rows, 2,030.40
# x 2,033.64 um. Each side adds 40 um of core ring, the 180 um I/O cell, the
# 70 um bond pad and the 70 um seal-ring offset, so the die is 2,754.24 um
# square with the core in its middle, its corner on the site and row grids
# from the die's origin.
set die_size 2754.24
set site_width 0.48
set row_height 3.78
set core_low_x [expr {754 * $site_width}]
set core_low_y [expr {95 * $row_height}]
set core_high_x [expr {$core_low_x + 4230 * $site_width}]
set core_high_y [expr {$core_low_y + 538 * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_size $die_size] \
    -core_area [list $core_low_x $core_low_y $core_high_x $core_high_y]

make_kit_tracks
chip_set_routing

# Supplies: core VDD and VSS on the cells, SRAMs, lanes and pads; the pad
# ring's own IOVDD and IOVSS
add_global_connection -net VDD -power -pin_pattern {^(VDD|vdd)$}
add_global_connection -net VDD -power -inst_pattern {.*} -pin_pattern {^VDD(ARRAY)?!$}
add_global_connection -net VSS -ground -pin_pattern {^(VSS|vss)$}
add_global_connection -net VSS -ground -inst_pattern {.*} -pin_pattern {^VSS!$}
add_global_connection -net IOVDD -power -pin_pattern {^iovdd$}
add_global_connection -net IOVSS -ground -pin_pattern {^iovss$}
global_connect

# Pad ring
# The I/O rows start 140 um inside the die edge, past the bond pad and the
# seal-ring offset, and the 180 um corner cells leave 2,114.24 um an edge.
# The 16 pads of 80 um stand at a pitch of 132 um, 27 um from the corner
# cells at both ends, so every pair has 52 um of filler between them, which
# keeps the supply pads clear of their neighbours.
set io_offset 140.0
set pad_depth 180.0
set pad_width 80.0
set pad_pitch 132.0
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $io_offset

set edge_length [expr {$die_size - 2 * ($io_offset + $pad_depth)}]
set first_pad [expr {floor($io_offset + $pad_depth + ($edge_length - 15 * $pad_pitch - $pad_width) / 2)}]
set pad_order [chip_pad_order doc/interface.rst]

# Supply pads of one kind are alike, so they are taken in name order.
foreach {kind master} $chip_supply_masters {
    set supply($kind) [lsort [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        $inst getName
    }]]
}

set pad_cells {}
foreach {edge row} {south IO_SOUTH west IO_WEST north IO_NORTH east IO_EAST} {
    set position 0
    foreach name [dict get $pad_order $edge] {
        if {[dict exists $chip_supply_masters $name]} {
            if {![llength $supply($name)]} {
                error "pads: no $name pad left for the $edge edge"
            }
            set supply($name) [lassign $supply($name) pad]
        } else {
            set pad [[chip_pad_of_port $name] getName]
        }
        place_pad -row $row -location [expr {$first_pad + $position * $pad_pitch}] $pad
        lappend pad_cells $pad
        incr position
    }
}
foreach kind [array names supply] {
    if {[llength $supply($kind)]} {
        error "pads: $kind pads left over: $supply($kind)"
    }
}

place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_SOUTH IO_WEST IO_NORTH IO_EAST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
global_connect

# Bond pads outside the I/O cells, with the ports on them
# Each port gets one pin, on its bond pad. Given the I/O cells' pad pins
# too, the port took a second pin at the cell's edge, and a port with two
# pins stops the router's pin access and sign-off's router check
# (DRT-0302).
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pad_cells
set signal_pins [lmap pad $pad_cells {
    if {[[$block findInst $pad] findITerm pad] eq "NULL"} continue
    format IO_BOND_%s/pad $pad
}]
place_io_terminals $signal_pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] != 1} {
        error "floorplan: port [$bterm getName] has [llength [$bterm getBPins]] pins"
    }
}
remove_io_rows

# Macros
# Each macro is found by its master, and a pair is taken in name order.
proc macros_of {master} {
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set inst
    }]
}
proc width_of {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height_of {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# Macros stand on the core's site and row grids, kept inside the core
proc place_at {inst x y orientation} {
    set core [[ord::get_db_block] getCoreArea]
    set low_x [ord::dbu_to_microns [$core xMin]]
    set low_y [ord::dbu_to_microns [$core yMin]]
    set x [expr {$low_x + round(($x - $low_x) / $::site_width) * $::site_width}]
    set y [expr {$low_y + round(($y - $low_y) / $::row_height) * $::row_height}]
    while {$x + [width_of $inst] > [ord::dbu_to_microns [$core xMax]]} { set x [expr {$x - $::site_width}] }
    while {$y + [height_of $inst] > [ord::dbu_to_microns [$core yMax]]} { set y [expr {$y - $::row_height}] }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

set samples [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set llrs [macros_of RM_IHPSG13_1P_512x16_c2_bm_bist]
set metrics [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set lanes [lmap name {{g_lane\[0\].u_lane} {g_lane\[1\].u_lane}} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "uruk_lane"} {
        error "macros: no lane $name"
    }
    set inst
}]
foreach {group count} {samples 2 llrs 2 metrics 2} {
    if {[llength [set $group]] != $count} {
        error "macros: expected $count $group, found [llength [set $group]]"
    }
}

# The south edge keeps a 30 um channel for the sample pad wires that run
# west to the ingress under the sample SRAMs. The other edges keep 15 um,
# which with the 40 um of ring space outside the core carries the few pad
# wires that pass beside the lanes. Pairs stand 20 um apart, and the rows
# keep 15 um from every macro. A global route of the placed chip on this
# floorplan had no overflow (Metal2 23% used, Metal3 21%), so no channel
# mouth needs a soft blockage.
set south_channel 30.0
set edge_channel 15.0
set pair_gap 20.0
set halo 15.0

# North band: the lanes side by side along the north edge, banks on top.
# The lane's ports are on its west edge, so lane 0 in the northwest is
# mirrored (MY) and lane 1 in the northeast stands as drawn (R0): both port
# edges face the channel between them, which holds the SPI registers, the
# reciprocal, the phase loop and the port registers.
lassign $lanes lane0 lane1
set lane_width [width_of $lane0]
set lane_height [height_of $lane0]
set lane_y [expr {$core_high_y - $edge_channel - $lane_height}]
place_at $lane0 [expr {$core_low_x + $edge_channel}] $lane_y MY
place_at $lane1 [expr {$core_high_x - $edge_channel - $lane_width}] $lane_y R0
set channel [expr {[ord::dbu_to_microns [[$lane1 getBBox] xMin]] - [ord::dbu_to_microns [[$lane0 getBBox] xMax]]}]
if {$channel < 300.0} {
    error [format "floorplan: the channel between the lanes is %.1f um, under the 300 um that its logic needs" $channel]
}
puts [format "Channel between the lanes: %.1f um" $channel]

# Middle band, top: the forward-metric SRAMs in a row under the lanes, one
# under each, so that the channel stays open to the datapath below. Their
# pins face south (R0) to the decoder logic under them.
lassign $metrics metric0 metric1
set lane_bottom [ord::dbu_to_microns [[$lane0 getBBox] yMin]]
set y [expr {$lane_bottom - 2 * $halo - [height_of $metric0]}]
place_at $metric0 [expr {$core_low_x + $edge_channel}] $y R0
place_at $metric1 [expr {$core_high_x - $edge_channel - [width_of $metric1]}] $y R0
set metric_bottom [ord::dbu_to_microns [[$metric0 getBBox] yMin]]

# South band: the sample SRAMs in a row against the east edge, pins facing
# north (MX turns the bottom pin edge up) to the sample buffer and the
# regressor. The ingress takes the southwest corner, beside the clock and
# sample pads.
lassign $samples sample0 sample1
set y [expr {$core_low_y + $south_channel}]
set x1 [expr {$core_high_x - $edge_channel - [width_of $sample1]}]
set x0 [expr {$x1 - $pair_gap - [width_of $sample0]}]
place_at $sample0 $x0 $y MX
place_at $sample1 $x1 $y MX
set south_top [expr {$y + [height_of $sample0]}]

# Middle band, west: the LLR memories side by side under the west metric
# SRAM, halfway between it and the sample row. Their pins face north (MX)
# to the decoder, and the soft mapper and interleaver write them from the
# shared datapath around them.
lassign $llrs llr0 llr1
set pair_width [expr {[width_of $llr0] + $pair_gap + [width_of $llr1]}]
set metric_middle [expr {([ord::dbu_to_microns [[$metric0 getBBox] xMin]] + [ord::dbu_to_microns [[$metric0 getBBox] xMax]]) / 2}]
set x [expr {$metric_middle - $pair_width / 2}]
set y [expr {($south_top + $metric_bottom - [height_of $llr0]) / 2}]
place_at $llr0 $x $y MX
place_at $llr1 [expr {$x + [width_of $llr0] + $pair_gap}] $y MX

foreach inst [list {*}$samples {*}$llrs {*}$metrics {*}$lanes] {
    $inst setPlacementStatus FIRM
}

# Rows under and around the macros are removed: the halo keeps cells off
# the SRAM pin edges and the lane ports.
cut_rows -halo_width_x $halo -halo_width_y $halo

chip_check_macros
chip_check_constraints
chip_report_stage floorplan
write_db build/chip/floorplan.odb

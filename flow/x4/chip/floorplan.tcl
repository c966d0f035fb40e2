# uruk_chip_x4 floorplan: outline, pad ring, macros placed from the data flow

source flow/common/views.tcl
source flow/common/stage_report.tcl
source flow/x4/chip/setup.tcl
source flow/x4/chip/pads.tcl

chip_read_lefs
chip_read_libs
read_verilog build/x4/chip/synth.v
link_design uruk_chip_x4
chip_read_constraints
chip_set_wire_rc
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
# Counted flat at 53%, the core holds the chip level's own cells after
# repair, four lanes' cells after their clock tree and the ten SRAMs: the
# six of the chip level (two 784.48 x 191.34, two 236.80 x 191.34, two
# 784.48 x 118.78) and the four lane banks (784.48 x 118.78). The chip's
# cells measured 639,307 um2 after detailed placement in a first outline
# sized from an estimate of 620,000 um2. The lane's cells measured 284,208
# um2 in its database after its clock tree and hold repair. The SRAM area
# is taken from the masters. The square core is rounded up to whole sites
# and rows. Each side adds 40 um of core ring, the 180 um I/O cell, the 70
# um bond pad and the 70 um seal-ring offset, so the die is the core's
# larger side plus 720 um, rounded up to sites so that the core stands in
# its middle on the site and row grids from the die's origin.
set chip_cell_area 639307.0
set lane_cell_area 284208.0
set lane_count 4
set target_utilization 0.53
set site_width 0.48
set row_height 3.78

set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
        set sram_area [expr {$sram_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set bank [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set sram_area [expr {$sram_area + $lane_count * [ord::dbu_to_microns [$bank getWidth]] * [ord::dbu_to_microns [$bank getHeight]]}]
set flat_area [expr {$chip_cell_area + $lane_count * $lane_cell_area + $sram_area}]
set core_side [expr {sqrt($flat_area / $target_utilization)}]
set core_sites [expr {int(ceil($core_side / $site_width))}]
set core_rows [expr {int(ceil($core_side / $row_height))}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_sites [expr {int(ceil((max($core_width, $core_height) + 720.0) / $site_width))}]
if {($die_sites - $core_sites) % 2} {
    incr die_sites
}
set die_size [expr {$die_sites * $site_width}]
set core_low_x [expr {($die_sites - $core_sites) / 2 * $site_width}]
set core_low_y [expr {round(($die_size - $core_height) / 2 / $row_height) * $row_height}]
set core_high_x [expr {$core_low_x + $core_width}]
set core_high_y [expr {$core_low_y + $core_height}]
puts [format "Flat area: %.0f um2 of chip cells, %d x %.0f um2 of lane cells, %.0f um2 of SRAM, %.0f um2 in all" \
    $chip_cell_area $lane_count $lane_cell_area $sram_area $flat_area]
puts [format "Core: %d sites by %d rows, %.2f x %.2f um at (%.2f, %.2f); die %.2f um square" \
    $core_sites $core_rows $core_width $core_height $core_low_x $core_low_y $die_size]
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
# seal-ring offset, and the 180 um corner cells take the rest of each
# corner. The 16 pads of 80 um are spread over the edge at a whole-micron
# pitch, about 27 um from the corner cells at both ends as on the 2-lane
# chip, so the clock pad stays at the southwest corner and every pair has
# filler between them, which keeps the supply pads clear of their
# neighbours.
set io_offset 140.0
set pad_depth 180.0
set pad_width 80.0
set corner_gap 27.0
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $io_offset

set edge_length [expr {$die_size - 2 * ($io_offset + $pad_depth)}]
set pad_pitch [expr {floor(($edge_length - $pad_width - 2 * $corner_gap) / 15)}]
puts [format "Pads: %.2f um an edge between the corner cells, pitch %.0f um, %.0f um of filler between pads" \
    $edge_length $pad_pitch [expr {$pad_pitch - $pad_width}]]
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
# place_io_terminals puts a port on the top layer of the bond pad's pin,
# TopMetal2; signals stay on Metal1 to Metal5, ports included, so each
# port's one pin takes the same 70 x 70 um box on Metal5, where the bond
# pad's pin has it too.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    if {[llength [$bterm getBPins]] != 1} {
        error "floorplan: port [$bterm getName] has [llength [$bterm getBPins]] pins"
    }
    set bpin [lindex [$bterm getBPins] 0]
    set status [$bpin getPlacementStatus]
    set boxes [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    if {[llength $boxes] != 1} {
        error "floorplan: port [$bterm getName] has [llength $boxes] shapes"
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $port_layer {*}[lindex $boxes 0]
    $bpin setPlacementStatus $status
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
proc box_of {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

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
set lanes [lmap index {0 1 2 3} {
    set name [format {g_lane\[%d\].u_lane} $index]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "uruk_lane_x4"} {
        error "macros: no lane $name"
    }
    set inst
}]
foreach {group count} {samples 2 llrs 2 metrics 2} {
    if {[llength [set $group]] != $count} {
        error "macros: expected $count $group, found [llength [set $group]]"
    }
}

# Channels
# The clock pad is at the southwest corner, so lane 2 keeps a channel of
# 45 um to the core's south and west edges for the clock trunk and its
# first repeaters and for the wires of the south-edge sample pads. Lane 0
# keeps the same channel to the west edge for the west sample pads beside
# it, and lane 3 the same to the south edge for the last two south pads.
# The north and east edges keep 15 um, which with the 40 um of ring space
# outside the core carries the few pad wires that pass beside the lanes.
# Each SRAM pair faces a shared pin channel, which holds the read-data
# flops of both macros between their 15 um halos and carries every pin's
# wire out of its two ends. A trial global route of the chip placed on
# this floorplan (RTL of commit 445d1f0), with the chip's own layer
# adjustments, ended without overflow after ten rounds (Metal2 20.1% used,
# Metal3 20.4%, Metal4 14.4%, Metal5 5.1%), so the halos and channels
# stand as set here.
set trunk_channel 45.0
set edge_channel 15.0
set sample_channel 80.0
set metric_channel 80.0
set llr_channel 60.0
set pair_gap 20.0
set halo 15.0

# Lanes at the corners
# The lane's ports are on its west edge, with the bank along its north edge
# and clk at the south end of the port edge. Mirrored about the vertical
# axis (MY) in the northwest, as drawn (R0) in the northeast, turned (R180)
# in the southwest and mirrored about the horizontal axis (MX) in the
# southeast, every bank lies on the outer north or south edge, every port
# edge faces the vertical arm of the central cross, and every clk pin ends
# its port edge next to the horizontal arm.
lassign $lanes lane0 lane1 lane2 lane3
set lane_width [width_of $lane0]
set lane_height [height_of $lane0]
set west_x [expr {$core_low_x + $trunk_channel}]
set east_x [expr {$core_high_x - $edge_channel - $lane_width}]
set south_y [expr {$core_low_y + $trunk_channel}]
set north_y [expr {$core_high_y - $edge_channel - $lane_height}]
place_at $lane0 $west_x $north_y MY
place_at $lane1 $east_x $north_y R0
place_at $lane2 $west_x $south_y R180
place_at $lane3 $east_x $south_y MX

# The cross: a vertical arm between the port edges for the SPI registers,
# the reciprocal, the phase loop and the lane port registers, and a
# horizontal arm between the lanes' inner edges for the shared datapath,
# with the SRAMs in its west and east parts and its centre left free.
set arm_west [lindex [box_of $lane0] 2]
set arm_east [lindex [box_of $lane1] 0]
set arm_south [lindex [box_of $lane2] 3]
set arm_north [lindex [box_of $lane0] 1]
set vertical_arm [expr {$arm_east - $arm_west}]
set horizontal_arm [expr {$arm_north - $arm_south}]
puts [format "Vertical arm: %.2f um wide, horizontal arm: %.2f um high" $vertical_arm $horizontal_arm]

# West arm: the sample pair, stacked and mirrored about the shared pin
# channel, the lower macro's pins facing north (MX) and the upper's south
# (R0). The pair's east edge lines up with the vertical arm, so that the
# regressor at the centre takes the read data at the channel's east mouth,
# and the ingress takes the strip between the pair and the west sample
# pads. The pair stands in the middle of the arm's height, which leaves
# room below it for the clock trunk on its way east from the west channel.
lassign $samples sample0 sample1
set pair_height [expr {[height_of $sample1] + $sample_channel + [height_of $sample0]}]
set spare [expr {$horizontal_arm - $pair_height}]
if {$spare < 4 * $halo} {
    error [format "floorplan: the sample pair needs %.1f um of the %.1f um arm" $pair_height $horizontal_arm]
}
set x [expr {$arm_west - [width_of $sample0]}]
set y [expr {$arm_south + $spare / 2}]
place_at $sample1 $x $y MX
place_at $sample0 $x [expr {[lindex [box_of $sample1] 3] + $sample_channel}] R0

# East arm: the forward-metric pair, stacked and mirrored in the same way
# against the east edge, and the LLR pair side by side above it, also
# against the east edge, with their pins facing south (R0) over a channel
# of their own. The decoder takes the space west of the LLR pair, next to
# the centre, where both channels open. Placed east of the LLR pair in a
# trial, the decoder was split between that corner and the centre, and its
# recursion crossed the arm five times (-3.6 ns). The strip between the
# metric pair and the vertical arm is kept for the wires from the decoder
# down to the metric pair's channel, which cannot cross the macros.
lassign $metrics metric0 metric1
lassign $llrs llr0 llr1
set stack_height [expr {[height_of $metric1] + $metric_channel + [height_of $metric0] + $llr_channel + [height_of $llr0]}]
set spare [expr {$horizontal_arm - $stack_height}]
if {$spare < 2 * $halo} {
    error [format "floorplan: the forward-metric and LLR pairs need %.1f um of the %.1f um arm" $stack_height $horizontal_arm]
}
set x [expr {$core_high_x - $edge_channel - [width_of $metric1]}]
set y [expr {$arm_south + $spare / 2}]
place_at $metric1 $x $y MX
place_at $metric0 $x [expr {[lindex [box_of $metric1] 3] + $metric_channel}] R0
set y [expr {[lindex [box_of $metric0] 3] + $llr_channel}]
set x [expr {$core_high_x - $edge_channel - [width_of $llr1]}]
place_at $llr1 $x $y R0
place_at $llr0 [expr {$x - $pair_gap - [width_of $llr0]}] $y R0

# Soft blockages
# The SRAMs block Metal2 and Metal4, the only vertical signal layers, and
# the global placer does not see that: in the first trial it put decoder
# logic in the metric pair's channel and above the pair, and a trial
# global route overflowed 2,081 times, 1,938 of them in gcells over the
# macros, which have no capacity for the wires that cross them. The pin
# channels of the sample and metric pairs, the gaps between the pairs and
# the lanes, and the strips beside the metric pair and north of the LLR
# pair therefore take no cells in global placement. The read-data flops,
# repair buffers and clock buffers may still be legalized there.
proc soft_blockage {x0 y0 x1 y1} {
    set box [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
    $blockage setSoft
}
lassign [box_of $sample1] sample_west - sample_east -
soft_blockage $sample_west $arm_south $sample_east $arm_north
set metric_top [lindex [box_of $metric0] 3]
soft_blockage $arm_east $arm_south $core_high_x $metric_top
lassign [box_of $llr0] llr_west - - llr_top
soft_blockage $llr_west $llr_top $core_high_x $arm_north

foreach inst [list {*}$samples {*}$llrs {*}$metrics {*}$lanes] {
    $inst setPlacementStatus FIRM
}

# Rows under and around the macros are removed: the halo keeps cells off
# the SRAM pin edges and the lane ports.
cut_rows -halo_width_x $halo -halo_width_y $halo

chip_check_macros
chip_check_constraints
chip_report_stage floorplan
write_db build/x4/chip/floorplan.odb

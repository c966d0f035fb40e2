# Lane floorplan: outline from the measured area, bank on the north edge, ports on the west edge

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/common/stage_report.tcl
source flow/x4/lane/ports.tcl

set bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
read_kit_lefs [list $bank_master]
read_kit_libs {slow fast} [list $bank_master]
read_verilog build/x4/lane/synth.v
link_design uruk_lane_x4

set lane_mode flow
read_sdc_strict flow/x4/lane/uruk_lane_x4.sdc
set_kit_wire_rc
set_kit_dont_use

# Ties and synthesis buffers
# Each tied pin gets a tie cell of its own, shared after global placement.
# We take out every buffer that ABC inserted: repair_design puts back the
# few that placement needs, and the count after this, ties aside, is the
# lane's size.
repair_tie_fanout -separation 2 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
remove_buffers
eliminate_dead_logic
require_constrained
lassign [stdcell_area] logic_cells logic_area
set ties [llength [get_cells -filter "ref_name =~ sg13g2_tie*" *]]
puts [format "Synthesized lane without ABC buffers: %d cells (%d of them ties), %.0f um2" \
  $logic_cells $ties $logic_area]

# Outline
# The width is the bank's 784.5 um plus about 30 um of rows on each side.
# The logic takes the rows south of the bank. We plan it at 55% density
# after 25% growth from scan flops, the clock tree and repair, so the logic
# band is (1.25 x area / 0.55) / core width high.
set block [ord::get_db_block]
set bank [lindex [macro_instances] 0]
set bank_width [ord::dbu_to_microns [[$bank getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[$bank getMaster] getHeight]]

set die_width 850.0
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set bank_halo 10.0
set core_width [expr {$die_width - 2 * $margin_x}]
set logic_height [expr {1.25 * $logic_area / 0.55 / $core_width}]
set core_rows [expr {int(ceil(($logic_height + $bank_halo + $bank_height) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Lane outline: %.2f x %.2f um, logic band %.1f um, %d rows" \
  $die_width $die_height $logic_height $core_rows]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$margin_y + $core_height}]]
make_kit_tracks
set_kit_routing

# Bank
# Flush with the top of the core and centred across it, in R0 so that its
# pin edge (the macro's south edge) faces the logic below.
set core [$block getCoreArea]
set bank_x [expr {$die_width / 2 - $bank_width / 2}]
set bank_y [expr {[ord::dbu_to_microns [$core yMax]] - $bank_height}]
place_macro -macro_name [$bank getName] -location [list $bank_x $bank_y] -orientation R0
$bank setPlacementStatus FIRM
require_legal_macros

# The rows beside the bank are 13 um wide and 190 um long, and every wire
# of their cells leaves through the gap at the bank's south corners, where
# the port wires run too. The first global route overflowed Metal4 there,
# so the cut reaches the core's edge on both sides.
set side_halo [expr {$bank_x - [ord::dbu_to_microns [$core xMin]]}]
cut_rows -halo_width_x $side_halo -halo_width_y $bank_halo

# repair_tie_fanout placed its ties beside their pins while the bank still
# stood at the origin, outside the rows. Global placement places them anew.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

# Ports
# A first placement of the ports; global placement places them again
# beside the cells that they drive.
place_lane_ports

report_stage x4/lane floorplan
write_db build/x4/lane/floorplan.odb

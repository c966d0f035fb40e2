# Lane detailed routing, fill and antenna repair

source flow/common/views.tcl
source flow/common/checks.tcl

read_kit_libs {slow fast} {RM_IHPSG13_1P_256x64_c2_bm_bist}
read_db build/x4/lane/global_route.odb
set ::clock_tree_built 1
set lane_mode func
read_sdc_strict flow/x4/lane/uruk_lane_x4.sdc
set_propagated_clock [all_clocks]
set_kit_routing

# Fill
# Plain fill cells only: the kit's decap cells break M1.b beside some
# cells. Placed ahead of the detailed route, they leave it clean.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose

# Routing
set route_args [list -output_drc build/x4/lane/reports/route_drc.rpt -verbose 1 \
  -droute_end_iter 64]
detailed_route {*}$route_args

# Antennas
# A diode needs a free site, so each round takes the fill out, repairs and
# fills again before the router mends the changed nets.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file build/x4/lane/reports/route_antennas.log
global_connect
check_placement -verbose

write_db build/x4/lane/routed.odb

# Chip detailed routing, fill and antenna repair

source flow/common/views.tcl
source flow/x4/chip/setup.tcl

chip_read_libs
read_db build/x4/chip/global_route.odb
set ::clock_tree_built 1
set ::chip_mode func
chip_read_constraints flow/x4/chip/uruk_chip_x4.sdc 0
set_propagated_clock [all_clocks]
chip_set_routing

# Port pins
# Each pad's port has two pins, one on the bond pad and one at the pad's
# edge, and the router refuses a port with more than one (DRT-0302).
set extra_pins [chip_port_pins_out]

# Fill, routing and antenna rounds
chip_fill_and_route build/x4/chip/reports/route_drc.rpt
check_antennas -report_file build/x4/chip/reports/route_antennas.log
global_connect

chip_port_pins_back $extra_pins
check_placement -verbose

write_db build/x4/chip/routed.odb

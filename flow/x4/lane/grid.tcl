# Lane power grid: Metal1 rails, TopMetal1 straps with block pins, Metal5 straps over the bank

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/common/stage_report.tcl

read_kit_libs {slow fast} {RM_IHPSG13_1P_256x64_c2_bm_bist}
read_db build/x4/lane/scan.odb
set lane_mode flow
read_sdc_strict flow/x4/lane/uruk_lane_x4.sdc
set_kit_wire_rc

# Supply pins
# The bank's periphery (VDD!) and array (VDDARRAY!) both run at the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The grid ends on TopMetal1, whose straps are the block's supply pins. The
# top's horizontal TopMetal2 straps cross them and connect by TopVia2. The
# drop along the Metal1 rails and their via stacks sets the strap pitch. At
# 0.2 input activity (about 150 mW) OpenROAD's analysis of the placed lane
# gave a worst drop of 2.6% at a pitch of 75.6 um and 0.7 to 1.8% at
# 25.2 um, against the lane's 1% share. Halving the pitch again would take
# a fifth more of the global-route capacity on Metal2 and Metal4.
define_pdn_grid -name lane_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane_grid -layer TopMetal1 -width 2.2 -pitch 25.2 -offset 13.6 \
  -extend_to_boundary
add_pdn_connect -grid lane_grid -layers {Metal1 TopMetal1}

# Bank grid
# The bank's supply pins run north and south on Metal4, the periphery's
# VDD! in its lowest 39 um and VDDARRAY! above. Horizontal Metal5 straps
# every 10 um, alternating VDD and VSS, cross both parts and reach the
# TopMetal1 straps above them.
set bank [lindex [macro_instances] 0]
define_pdn_grid -name bank_grid -macro -instances [$bank getName] -grid_over_boundary \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid bank_grid -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

report_stage x4/lane grid
write_db build/x4/lane/grid.odb

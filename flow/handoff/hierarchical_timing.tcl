# The chip timed from its hand-off views alone, the lanes by their Liberty, at one corner in function

set corner $::env(HANDOFF_CORNER)
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set io_name [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C} $corner]
set sram_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# Kit views as flat timing reads them. The platform has no view of the
# 512x16 SRAM, so that one comes from the kit.
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $platform_lib/sg13g2_stdcell_$corner_name.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_name.lib
read_liberty $platform_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_name.lib
read_liberty $platform_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_name.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_$sram_name.lib
read_liberty $::env(HANDOFF_LANE_LIB)

read_verilog $::env(HANDOFF_NETLIST)
link_design uruk_chip
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

source flow/handoff/slack.tcl
report_slack hierarchical $corner_name $::env(HANDOFF_OUT)

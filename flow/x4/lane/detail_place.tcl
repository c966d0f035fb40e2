# Lane detailed placement and its checks

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/common/stage_report.tcl

read_kit_libs {slow fast} {RM_IHPSG13_1P_256x64_c2_bm_bist}
read_db build/x4/lane/resize.odb
set lane_mode flow
read_sdc_strict flow/x4/lane/uruk_lane_x4.sdc
set_kit_wire_rc
set_kit_dont_use
set_kit_routing

# Antenna diodes
# The lane's abstract carries no antenna figures, so the top's router
# cannot see how much metal reaches a lane input. A diode beside each input
# port's buffer protects the gates behind it.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT"} {
    continue
  }
  set net [$term getNet]
  set load [lindex [$net getITerms] 0]
  if {$load eq ""} {
    continue
  }
  set inst [odb::dbInst_create $block $diode port_diode_[regsub -all {[][]} [$term getName] _]]
  [$inst findITerm A] connect $net
  $inst setLocation {*}[[$load getInst] getLocation]
  $inst setPlacementStatus PLACED
  incr diodes
}
global_connect
puts "Antenna diodes on input ports: $diodes"

# Legalization costs about 0.1 ns on the multiplier paths. We win it back
# on the legal placement by sizing, pin swaps and cloning, without new
# buffers, so that the second legalization has little to move.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence unbuffer,sizeup,swap,clone,split
detailed_placement
optimize_mirroring
check_placement -verbose
require_legal_macros
require_constrained

estimate_parasitics -placement
report_stage x4/lane placed
write_db build/x4/lane/placed.odb

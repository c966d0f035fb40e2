# Lane scan flops: every flop becomes its sg13g2_sdfrbp* twin, shift enabled by scan_en

source flow/common/views.tcl
source flow/common/checks.tcl
source flow/common/stage_report.tcl

read_kit_libs {slow fast} {RM_IHPSG13_1P_256x64_c2_bm_bist}
read_db build/x4/lane/floorplan.odb
set lane_mode flow
read_sdc_strict flow/x4/lane/uruk_lane_x4.sdc
set_kit_wire_rc
set_kit_dont_use

# Swap
# scan_replace keeps each flop's name and connections and leaves the scan
# pins open. It runs before the power grid, after which it fails on this kit.
scan_replace

# Shift enable
# Every scan flop takes scan_en. The chain order is set after global
# placement, by location, so the scan data pins stay open until then.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] ne "NULL"} {
    continue
  }
  $enable connect $scan_enable
  incr flops
}
puts "Scan flops on scan_en: $flops"

set unswapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    lappend unswapped [$inst getName]
  }
}
if {[llength $unswapped]} {
  error "flops without a scan twin: [lrange $unswapped 0 9]"
}

report_stage x4/lane scan
write_db build/x4/lane/scan.odb

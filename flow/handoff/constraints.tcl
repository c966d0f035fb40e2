# Constraints of a level in one mode, read on the final netlist and written back as timed

source flow/common/views.tcl

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)

# Slow corner, as sign-off reads it: one corner, clocks propagated, with the
# parasitics loaded before the SDC, whose port budgets measure the tree.
if {$level eq "uruk_lane"} {
  read_kit_libs slow {RM_IHPSG13_1P_512x64_c2_bm_bist}
} else {
  source flow/chip/setup.tcl
  read_kit_libs slow $::chip_srams
  read_liberty $::platform_dir/lib/sg13g2_io_[dict get $::io_corner slow].lib
  read_liberty $::env(HANDOFF_LANE_LIB)
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_OUT)

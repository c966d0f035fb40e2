# Paths across the lanes' edges, timed flat with both levels' netlists and parasitics, at one corner in function

set ::env(OWN_LEVEL) uruk_chip
set ::env(OWN_MODE) func
source scripts/own/flat_design.tcl
source flow/handoff/slack.tcl
report_slack flat $corner_name $::env(HANDOFF_OUT) {into_lanes out_of_lanes}

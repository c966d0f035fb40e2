# Endpoint slacks and clock arrivals of the flat chip in one mode and corner, for the comparison with and without fill

source scripts/own/flat_design.tcl

set out $::env(OWN_PARASITICS)
set name ${mode}_$corner

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "FILL_WORST %s %s setup %.4f hold %.4f" $mode $corner $setup $hold]

# Slack of every endpoint, late and early
set count 0
set stream [open $out/${name}_endpoints.tsv w]
puts $stream "pin\tsetup_ns\thold_ns"
foreach pin [sta::endpoints] {
  set late [get_property $pin slack_max]
  set early [get_property $pin slack_min]
  puts $stream "[get_full_name $pin]\t$late\t$early"
  incr count
}
close $stream
if {!$count} {
  error "fill timing: no endpoint in $level"
}

# Clock arrival at every flop and SRAM clock pin of clk, late and early. A
# pin that takes the falling edge at the pad has half a period taken off,
# as the own clock check does.
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
set count 0
set stream [open $out/${name}_clocks.tsv w]
puts $stream "pin\tlate_ns\tearly_ns"
foreach pin [all_registers -clock_pins] {
  if {"clk" ni [lmap found [get_property $pin clocks] {get_full_name $found}]} {
    continue
  }
  set rise_late [get_property $pin arrival_max_rise]
  set fall_late [get_property $pin arrival_max_fall]
  set rise_early [get_property $pin arrival_min_rise]
  if {![string is double -strict $rise_late] || ![string is double -strict $rise_early]} {
    error "fill timing: no clock arrival at [get_full_name $pin]"
  }
  set edge [expr {$rise_late > $fall_late ? $half_period : 0.0}]
  puts $stream [format "%s\t%.4f\t%.4f" [get_full_name $pin] [expr {$rise_late - $edge}] [expr {$rise_early - $edge}]]
  incr count
}
close $stream
if {!$count} {
  error "fill timing: no clock pin of clk in $level"
}

report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 4 > $out/$name.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 4 >> $out/$name.rpt

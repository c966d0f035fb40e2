# Lane constraints for the modes func, scan and flow

# Sign-off names the mode in SIGNOFF_MODE. The flow sets lane_mode to flow:
# the functional period with scan_en and test_mode left free, so that the
# shift paths get hold repair along with the functional ones.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::lane_mode]} {
  set mode $::lane_mode
}
if {$mode ni {func scan flow}} {
  error "uruk_lane_x4.sdc: unknown mode $mode"
}

# Core clock
set period [dict get {func 8.695 scan 40.0 flow 8.695} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
set test_pins [get_ports {scan_en test_mode}]
if {$mode eq "func"} {
  # Functional operation: no shift, and the clock gates follow their enables.
  set_case_analysis 0 $test_pins
}
if {$mode eq "scan"} {
  # Scan shift at 25 MHz: every flop takes its scan input, every clock gate is open.
  set_case_analysis 1 $test_pins
}

# Port drivers and loads
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.01 $outputs

# The top's clock tree drives clk. The views for the top are written in the
# flow mode, without this driver, because write_timing_model would add its
# delay to every arc of the view.
if {$mode ne "flow"} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
}

# Port budgets
# Every lane port is registered on both sides of the boundary. The top
# reaches the lane's west edge from its own flops over up to about 1 mm of
# wire, so we give it 60% of the period on each port (5.2 ns in func). The
# lane keeps 3.2 ns after uncertainty for its port buffer, the reset tree
# and setup. The minimum delays of 0 leave the lane's side of hold to the lane.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share [expr {0.6 * $period}]
set_input_delay {*}$outside -max $top_share $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $top_share $outputs
set_output_delay {*}$outside -min 0.0 $outputs

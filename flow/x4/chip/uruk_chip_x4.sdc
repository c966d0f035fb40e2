# uruk_chip_x4 constraints for the modes func and scan

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::chip_mode]} {
    set mode $::chip_mode
} else {
    set mode func
}
if {$mode ni {func scan}} {
    error "uruk_chip_x4.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "func"} {
    set clk_period 8.695
} else {
    set clk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Sample and SPI clocks, which test_mode replaces by clk
if {$mode eq "func"} {
    create_clock -name smp_clk -period 100.0 [get_ports smp_clk]
    create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
    set_clock_uncertainty -setup 0.26 [get_clocks {smp_clk spi_sclk}]
    set_clock_uncertainty -hold 0.05 [get_clocks {smp_clk spi_sclk}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
if {$mode eq "func"} {
    # test_mode is tied low on the board in function.
    set_case_analysis 0 [get_ports test_mode]
    # OpenSTA builds its clock network without the case analysis, so clk
    # would reach the sample and SPI domains through the clock muxes (the
    # mux cells of the clock_mux wrapper). We cut the arc that test_mode
    # leaves unselected.
    set_disable_timing -from A1 -to X [get_cells -filter "ref_name =~ sg13g2_mux2_*" *u_cell]
    # The flow leaves scan_en free in function, so that the shift paths get
    # their hold repair at the faster clock.
    if {![info exists ::chip_scan_free] || !$::chip_scan_free} {
        # Function keeps scan_en low.
        set_case_analysis 0 [get_ports scan_en]
    }
} else {
    # Scan shift: the clock muxes put every flop on clk.
    set_case_analysis 1 [get_ports test_mode]
    # Scan shift holds scan_en high for the whole test.
    set_case_analysis 1 [get_ports scan_en]
}

# Board: a modest driver on every input, 10 pF on every output pad
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Port budgets
# Every budget at the pads counts from the clock's edge at its own pin, as
# the interface specification gives them, so no delay takes a reference pin.
# The hold check of an input then sets its minimum delay against the whole
# latency of the tree at its flops, and the flow's hold repair makes up the
# difference with delay cells.

# Sample port, source-synchronous to smp_clk
if {$mode eq "func"} {
    set sample_inputs [get_ports {smp_data[*] smp_valid smp_tag[*]}]
    set_input_delay -clock smp_clk -max 45.0 $sample_inputs
    set_input_delay -clock smp_clk -min 2.0 $sample_inputs
}

# SPI port, mode 0: inputs sampled and spi_miso captured on the rising edge
if {$mode eq "func"} {
    set spi_inputs [get_ports {spi_mosi spi_cs_n}]
    set_input_delay -clock spi_sclk -max 40.0 $spi_inputs
    set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
    set_output_delay -clock spi_sclk -max 35.0 [get_ports spi_miso]
    set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
    # spi_cs_n also reaches the register file through a synchronizer on clk.
    # That path starts with the pin's own 40 ns budget, and we allow one clk
    # period beyond it.
    set_max_delay [expr {40.0 + $clk_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
}

# Status outputs
# The board synchronizes these levels, so they have no output budget: the
# delays of 0 only tie them to clk, their launch clock, and each has its
# bound below.
set status_outputs [get_ports {irq busy frame_start}]
if {$mode eq "scan"} {
    lappend status_outputs [get_ports spi_miso]
}
set_output_delay -clock clk -max 0.0 $status_outputs
set_output_delay -clock clk -min 0.0 $status_outputs
# irq stays high until the host clears STATUS and the board synchronizes it,
# so only the settling time of the pad matters.
set_max_delay 15.0 -ignore_clock_latency -to [get_ports irq]
# busy is a level for the board to synchronize, held for a whole frame.
set_max_delay 15.0 -ignore_clock_latency -to [get_ports busy]
# frame_start is high for 256 clk cycles, far longer than its settling time.
set_max_delay 15.0 -ignore_clock_latency -to [get_ports frame_start]
if {$mode eq "scan"} {
    # In scan shift spi_miso follows an SPI flop that is on a chain, and the
    # tester does not strobe it, so we only bound it.
    set_max_delay 15.0 -ignore_clock_latency -to [get_ports spi_miso]
}

# Reset
if {$mode eq "func"} {
    set reset_bound 8.0
} else {
    set reset_bound 20.0
}
# rst_n asserts asynchronously and is released through the synchronizers in
# function, or straight to every flop in scan, so we bound its wire.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no board clock, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# Scan and test: the tester drives and strobes the pins on clk, with 40% of
# the period outside the chip. In function the scan inputs keep that budget,
# so that the flow times the shift paths there too.
set test_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_in[*] scan_en}]
if {$mode eq "scan"} {
    set tester_inputs [get_ports {scan_in[*] smp_data[*] smp_valid smp_tag[*] spi_mosi spi_cs_n}]
    set_input_delay -clock clk -max $test_budget $tester_inputs
    set_input_delay -clock clk -min 0.0 $tester_inputs
    set_output_delay -clock clk -max $test_budget [get_ports {scan_out[*]}]
    set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
    # In test_mode spi_cs_n does not reset the SPI shift logic, as the
    # interface specification says: the RTL masks it with test_mode. The
    # 2-lane chip's netlist merged that mask with rst_n and needed a false
    # path from the pin to the shift flops' reset; the x4 chip's keeps the
    # mask where the case analysis sees it, so the timer finds no such path
    # in scan mode and no exception is set.
} else {
    set_input_delay -clock clk -max $test_budget $scan_inputs
    set_input_delay -clock clk -min 0.0 $scan_inputs
    set_output_delay -clock clk -max 0.0 [get_ports {scan_out[*]}]
    set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
    # In function scan_out shows the last flop of each chain, which the board
    # ignores, so we only bound it.
    set_max_delay 15.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
}

# Clock-domain crossings
# The sample FIFO's Gray pointers and words, the SPI toggles with their data
# and the static settings all pass through synchronizers or are read after
# one. We bound each crossing to one core clock period, so that a pointer or
# a toggle never arrives a cycle late against the data it qualifies.
if {$mode eq "func"} {
    set crossing_bound $clk_period
    # Sample FIFO write side to the core: Gray pointer and held words.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
    # The synchronizers resolve it, so no hold requirement.
    set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]
    # Core to the sample FIFO write side: read pointer and ingress settings.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk]
    # The synchronizers resolve it, so no hold requirement.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]
    # SPI shift logic to the register file: write toggle, address and data.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
    # The synchronizers resolve it, so no hold requirement.
    set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
    # Register file to the SPI shift logic: read toggle and read data. The
    # bound also takes scan_in[0] into the falling-edge spi_miso flop at the
    # head of chain 0. Its input delay counts from the clk pin and the bound
    # ignores the latency at the flop, so neither end counts the tree.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
    # The synchronizers resolve it, so no hold requirement.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
}

# Clock pins' slews of an ECO 3 chip database at the typical corner, where
# sign-off holds clock pins to 150 ps: ECO3_SLEW_DB, its extraction
# ECO3_SLEW_SPEF, and ECO3_SLEW_OUT for the pins over ECO3_SLEW_FROM ns
# (pin, slew, driver pin, driver cell, loads on the net)

source flow/common/views.tcl
source flow/chip/setup.tcl

read_kit_libs {typ} $::chip_srams
read_liberty -corner typ $::platform_dir/lib/sg13g2_io_[dict get $::io_corner typ].lib
read_liberty -corner typ $::lane_views/uruk_lane_typ.lib
read_db $::env(ECO3_SLEW_DB)
set ::clock_tree_built 1
set ::chip_mode func
chip_read_constraints flow/chip/uruk_chip.sdc 0
set_propagated_clock [all_clocks]
read_spef $::env(ECO3_SLEW_SPEF)

set from $::env(ECO3_SLEW_FROM)
set count 0
set worst 0.0
set stream [open $::env(ECO3_SLEW_OUT) w]
foreach pin [get_pins -hierarchical {*/CLK */A_CLK */clk}] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
    }
    if {$slew > $from} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
        puts $stream "[get_full_name $pin]\t$slew\t[get_full_name $driver]\t[get_property [get_cells -of_objects $driver] ref_name]\t$loads"
        incr count
    }
}
close $stream
puts [format "clock slews: %d clock pins over %.3f ns, worst %.4f ns" $count $from $worst]

# Final netlists of a level, without and with supply pins

read_db $::env(HANDOFF_DB)

# Fill, I/O filler, corner and supply pad cells carry no signal, so the
# plain netlist leaves them out. The one with supply pins drops only the
# fill, fillers and corners, so that the supply pads stay in it.
set no_signal {}
set spacers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend no_signal [$master getName]
    }
    if {[$master getType] in {CORE_SPACER PAD_SPACER}} {
      lappend spacers [$master getName]
    }
  }
}

write_verilog -remove_cells $no_signal $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $spacers $::env(HANDOFF_SUPPLY_NETLIST)

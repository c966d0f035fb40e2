# Register-by-register equivalence of one module between two RTL trees
# Usage: yosys -c rtl_equiv.tcl -- GOLD_RTL GATE_RTL MODULE WORK CLOCK_GATE_MODEL
lassign $argv gold_rtl gate_rtl top work clock_gate_model

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib]

proc selection {file pattern} {
  yosys tee -q -o $::work/$file select -list {*}$pattern
  set listing [open $::work/$file]
  set names [string trim [read $listing]]
  close $listing
  return $names
}

proc read_cells {} {
  foreach library $::libraries {
    yosys read_liberty -lib $library
  }
}

# One side, flat down to the macros, with the test enable held low
proc read_side {rtl side} {
  yosys design -reset
  read_cells
  set sources [lsort [glob $rtl/*.sv]]
  set sources [lsearch -all -inline -not $sources */clock_gate.sv]
  yosys read_slang {*}$sources $::clock_gate_model --top $::top
  yosys hierarchy -check -top $::top
  yosys proc
  yosys flatten
  yosys memory -nomap
  yosys memory_map
  yosys opt_clean
  yosys tee -q -o $::work/$side.registers select -list t:\$*dff* %co:+\[Q\] t:\$*dff* %d

  # Test enable at 0
  # On the chip the core test enable comes out of its input pad, so the pad
  # output moves to a wire of its own before the net is tied.
  foreach net {scan_en scan_en_core} {
    if {[selection $side.$net w:$net] eq ""} {
      continue
    }
    yosys delete -port w:$net
    foreach cell [selection $side.$net.pad "w:$net %a %ci1 t:sg13g2_IOPadIn %i"] {
      yosys add -wire ${net}_pad 1
      yosys connect -port [lindex [split $cell /] end] p2c ${net}_pad
    }
    yosys connect -set $net 1'b0
  }

  yosys rename $::top $side
  yosys design -stash $side
}

read_side $gold_rtl gold
read_side $gate_rtl gate

# Gated clocks become enables
yosys design -reset
read_cells
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys clk2fflogic
yosys opt_clean

# Proof
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys tee -q -o $work/matched select -list t:\$equiv %ci1:+\[A\] t:\$equiv %d

# Gate cells that repeat a gold cell on the same inputs are merged, so the
# solver never has to prove two copies of one multiplier equal.
yosys opt_merge
yosys opt_clean
yosys equiv_simple -seq 2 -ignore-unknown-cells
yosys equiv_induct -seq 2 -ignore-unknown-cells
yosys tee -o $work/status equiv_status

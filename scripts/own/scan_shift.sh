#!/usr/bin/env bash
# Scan shift through both chains of the chip and its lanes, in Verilator with Liberty-derived cell models
set -uo pipefail
cd "$(dirname "$0")/../.."

chip_db=${OWN_CHIP_DB:-build/chip/placed.odb}
lane_db=${OWN_LANE_DB:-build/lane/final.odb}
build=${OWN_BUILD:-build/own/scan}
top=${OWN_CHIP_NAME:-uruk_chip}
threads=${OWN_THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $build

fail() {
  echo "scan_shift: FAIL: $1"
  exit 1
}

for path in $chip_db $lane_db; do
  [ -f $path ] || fail "$path does not exist"
done

# Netlists and chains
OWN_DB=$chip_db OWN_NETLIST=$build/uruk_chip.v timeout 900 openroad -no_init -exit scripts/own/netlist.tcl \
  > $build/netlist_chip.log 2>&1 || fail "chip netlist, see $build/netlist_chip.log"
OWN_DB=$lane_db OWN_NETLIST=$build/uruk_lane.v timeout 900 openroad -no_init -exit scripts/own/netlist.tcl \
  > $build/netlist_lane.log 2>&1 || fail "lane netlist, see $build/netlist_lane.log"
OWN_CHIP_DB=$chip_db OWN_LANE_DB=$lane_db OWN_BUILD=$build timeout 900 openroad -no_init -exit scripts/own/scan_chains.tcl \
  > $build/chains.log 2>&1 || { grep "scan chains:" $build/chains.log; fail "chain rules, see $build/chains.log"; }
grep "^Scan chain" $build/chains.log

# Cell models from the kit's Liberty. The clock gate's Liberty has no
# function, so the latch stand-in of the unit benches serves instead.
timeout 600 yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
  write_verilog -noattr $build/cells.v" > $build/cells.log 2>&1 || fail "cell models, see $build/cells.log"
grep -q "^module sg13g2_sdfrbpq_1(" $build/cells.v || fail "no scan flop model in $build/cells.v"
if grep -q "^module sg13g2_slgcp_1(" $build/cells.v; then
  fail "the Liberty now models sg13g2_slgcp_1; drop the stand-in"
fi

# Build on $threads threads and run
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
timeout 2400 verilator --binary --timing -j $threads --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MULTIDRIVEN -DFUNCTIONAL -DSCAN_TOP=$top --x-initial unique --x-assign unique --output-split 20000 \
  --Mdir $build/obj --top-module scan_shift_tb -o scan_shift \
  scripts/own/scan_shift_tb.sv $build/uruk_chip.v $build/uruk_lane.v $build/cells.v \
  tb/unit/models/sg13g2_slgcp_1.v $srams > $build/verilator.log 2>&1 \
  || fail "Verilator build, see $build/verilator.log"

timeout 1200 $build/obj/scan_shift +verilator+rand+reset+2 +verilator+seed+${OWN_SEED:-1} $(cat $build/chains.args) \
  ${OWN_PLUSARGS:-} > $build/scan_shift.log 2>&1
grep -E "^(Chain|FIGURE)" $build/scan_shift.log
result=$(grep "^BENCH" $build/scan_shift.log | tail -n 1)
echo "scan_shift: ${result:-BENCH FAIL: no verdict, see $build/scan_shift.log}"
case "$result" in
  "BENCH PASS"*) exit 0 ;;
  *) exit 1 ;;
esac

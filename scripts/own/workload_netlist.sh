#!/usr/bin/env bash
# Workload run of the top bench on the final netlists of both levels, and on the RTL beside it
set -uo pipefail
cd "$(dirname "$0")/../.."

chip_netlist=${OWN_CHIP_NETLIST:-build/chip/final/uruk_chip.v}
lane_netlist=${OWN_LANE_NETLIST:-build/lane/final/uruk_lane.v}
build=${OWN_BUILD:-build/workload}
threads=${OWN_THREADS:-3}
seed=${OWN_SEED:-1}
# The bench, its design file and run; an ECO's patched copies may stand in.
bench=${OWN_BENCH_DIR:-tb}
design=${OWN_DESIGN:-designs/uruk_chip.json}
test=${OWN_TEST:-workload}
runs=${OWN_RUNS:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $build

fail() {
  echo "workload_netlist: FAIL: $1"
  exit 1
}

for path in $chip_netlist $lane_netlist; do
  [ -f $path ] || fail "$path does not exist"
done

# Cell models
# Logic cells and pads come from the kit's Liberty, the clock gate from the
# unit benches' latch stand-in, since its Liberty has no function.
timeout 600 yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
  write_verilog -noattr $build/cells.v" > $build/cells.log 2>&1 || fail "cell models, see $build/cells.log"
grep -q "^module sg13g2_sdfrbpq_1(" $build/cells.v || fail "no scan flop model in $build/cells.v"
if grep -q "^module sg13g2_slgcp_1(" $build/cells.v; then
  fail "the Liberty now models sg13g2_slgcp_1; drop the stand-in"
fi

# Bond pads, I/O fillers and corners have no Liberty and no logic. A bond
# pad only loads its port's net, so its pin is an input here.
cat > $build/physical.v <<'EOF'
module bondpad_70x70 (input pad);
endmodule
module sg13g2_Corner;
endmodule
module sg13g2_Filler200;
endmodule
module sg13g2_Filler400;
endmodule
module sg13g2_Filler1000;
endmodule
module sg13g2_Filler2000;
endmodule
module sg13g2_Filler4000;
endmodule
module sg13g2_Filler10000;
endmodule
EOF

models="$build/cells.v $build/physical.v tb/unit/models/sg13g2_slgcp_1.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $design) \
  || fail "no RTL list in $design"

# Build and run
# The RTL follows through the same bench, models and simulator, so that the
# two figures differ only in the design.
run() {
  local name=$1
  shift
  timeout 3600 verilator --binary --timing -j $threads --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -DFUNCTIONAL --x-initial unique --x-assign unique --output-split 20000 \
    --Mdir $build/$name --top-module uruk_tb -o bench -I$bench $bench/uruk_tb.sv "$@" $models \
    > $build/$name.build.log 2>&1 || fail "Verilator build of the $name, see $build/$name.build.log"
  if [ -n "$runs" ]; then
    run_list $name
    return
  fi
  timeout 3600 $build/$name/bench +test=$test +period_ns=8.695 +verilator+rand+reset+2 +verilator+seed+$seed \
    > $build/$name.log 2>&1
  local figure=$(awk '/^FIGURE cycles_per_symbol/ {print $3}' $build/$name.log)
  local result=$(grep "^BENCH" $build/$name.log | tail -n 1)
  echo "$name: ${figure:-no} cycles per symbol and pass, ${result:-no verdict}"
  case "$result" in
    "BENCH PASS"*) [ -n "$figure" ] || fail "no figure from the $name, see $build/$name.log" ;;
    *) fail "workload on the $name, see $build/$name.log" ;;
  esac
}

# OWN_RUNS names a file of the bench's runs, one line of plusargs each, all
# of which must pass on the build
run_list() {
  local name=$1
  local index=0
  local plusargs
  while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    index=$((index + 1))
    local log=$build/$name.run$index.log
    timeout 3600 $build/$name/bench $plusargs +period_ns=8.695 > $log 2>&1
    local result=$(grep "^BENCH" $log | tail -n 1)
    echo "$name: $plusargs: ${result:-no verdict}"
    case "$result" in
      "BENCH PASS"*) ;;
      *) fail "$plusargs on the $name, see $log" ;;
    esac
  done < $runs
  [ $index -gt 0 ] || fail "no run in $runs"
}

run netlist $chip_netlist $lane_netlist
run rtl $rtl
echo "workload_netlist: PASS"

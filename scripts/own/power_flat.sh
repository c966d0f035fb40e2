#!/usr/bin/env bash
# Power of the chip with both lanes flat, on one run of the top bench and an optional window
set -uo pipefail
cd "$(dirname "$0")/../.."

chip_netlist=${OWN_CHIP_NETLIST:-build/chip/final/uruk_chip.v}
lane_netlist=${OWN_LANE_NETLIST:-build/lane/final/uruk_lane.v}
chip_spef=${OWN_CHIP_SPEF:-build/chip/final/uruk_chip.spef}
lane_spef=${OWN_LANE_SPEF:-build/lane/final/uruk_lane.spef}
bench=${OWN_BENCH_DIR:-tb}
design=${OWN_DESIGN:-designs/uruk_chip.json}
test=${OWN_TEST:-+test=workload}
from=${OWN_FROM:-}
to=${OWN_TO:-}
build=${OWN_BUILD:-build/own/power}
threads=${OWN_THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
started=$(date +%s)

fail() {
  echo "FAIL power_flat: $1"
  exit 1
}

# Inputs
for path in $chip_netlist $lane_netlist $chip_spef $lane_spef $design $bench/uruk_tb.sv \
  scripts/own/power_counter.cpp scripts/own/power_units.py scripts/own/power_flat.tcl; do
  [ -f $path ] || fail "$path does not exist"
done
grep -q "^module uruk_chip " $chip_netlist || fail "no module uruk_chip in $chip_netlist"
grep -q "^module uruk_lane " $lane_netlist || fail "no module uruk_lane in $lane_netlist"
lanes=$(grep -c "^ uruk_lane " $chip_netlist)
[ "$lanes" -ge 1 ] || fail "no uruk_lane instance in $chip_netlist"
case "$from" in
  "" | busy_fall) ;;
  *) [[ "$from" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "OWN_FROM is neither a time in ns nor busy_fall: $from" ;;
esac
[ -z "$to" ] || [[ "$to" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "OWN_TO is not a time in ns: $to"
[[ "$threads" =~ ^[1-4]$ ]] || fail "OWN_THREADS must be 1 to 4"
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" $design) \
  || fail "no clock period in $design"
python3 -c "import json, sys; sys.exit(0 if sys.argv[2] in json.load(open(sys.argv[1]))['bench']['plusargs'] else 1)" \
  $design "$test" || fail "'$test' is not a run of the bench in $design"
mkdir -p $build

# Cell models, as for the netlist workload
# Logic cells and pads come from the kit's Liberty, the clock gate from the
# unit benches' latch stand-in, since its Liberty has no function.
timeout 600 yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
  write_verilog -noattr $build/cells.v" > $build/cells.log 2>&1 || fail "cell models, see $build/cells.log"
grep -q "^module sg13g2_sdfrbpq_1(" $build/cells.v || fail "no scan flop model in $build/cells.v"
if grep -q "^module sg13g2_slgcp_1(" $build/cells.v; then
  fail "the Liberty now models sg13g2_slgcp_1; drop the stand-in"
fi
cat > $build/physical.v <<'EOF'
module bondpad_70x70 (input pad);
endmodule
module sg13g2_Corner;
endmodule
module sg13g2_Filler400;
endmodule
module sg13g2_Filler1000;
endmodule
module sg13g2_Filler4000;
endmodule
module sg13g2_Filler10000;
endmodule
EOF
models="$build/cells.v $build/physical.v tb/unit/models/sg13g2_slgcp_1.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Every net of both netlists stays readable for the counter.
cat > $build/public.vlt <<'EOF'
`verilator_config
public_flat_rd -module "uruk_chip" -var "*"
public_flat_rd -module "uruk_lane" -var "*"
EOF

# OWN_ACTIVITY may name the activity file of an earlier run instead.
activity=${OWN_ACTIVITY:-}
built=$started
simulated=$started
if [ -z "$activity" ]; then
  # Simulator, rebuilt only when a source changed
  sources="$bench/uruk_tb.sv $chip_netlist $lane_netlist $models scripts/own/power_counter.cpp $build/public.vlt"
  hash=$(cat $sources | sha256sum | cut -d' ' -f1)
  if [ ! -x $build/sim/bench ] || [ "$(cat $build/sim.hash 2>/dev/null)" != "$hash" ]; then
    rm -f $build/sim.hash
    timeout 5400 verilator --cc --exe --build --timing -j $threads --timescale 1ns/1ps -Wno-fatal -Wno-lint \
      -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -DFUNCTIONAL --x-initial unique --x-assign unique \
      --output-split 20000 --Mdir $build/sim --top-module uruk_tb -o bench -I$bench $bench/uruk_tb.sv \
      $chip_netlist $lane_netlist $models $build/public.vlt $PWD/scripts/own/power_counter.cpp \
      > $build/sim.build.log 2>&1 || fail "Verilator build, see $build/sim.build.log"
    echo $hash > $build/sim.hash
  fi
  built=$(date +%s)

  # Simulation and counts
  rm -f $build/activity.txt
  POWER_ACTIVITY=$build/activity.txt POWER_RUN="$test" POWER_FROM=$from POWER_TO=$to timeout 5400 \
    $build/sim/bench $test +period_ns=$period > $build/sim.log 2>&1
  status=$?
  simulated=$(date +%s)
  grep "^power_counter:" $build/sim.log
  [ $status -eq 0 ] || fail "simulation exited with $status, see $build/sim.log"
  result=$(grep "^BENCH" $build/sim.log | tail -n 1)
  case "$result" in
    "BENCH PASS"*) ;;
    *) fail "bench run '$test' gave '${result:-no verdict}', see $build/sim.log" ;;
  esac

  activity=$build/activity.txt
fi
[ -s $activity ] || fail "no activity in $activity"

# Units of each level
python3 scripts/own/power_units.py $chip_netlist $lane_netlist $build/units.tsv > $build/units.log 2>&1 \
  || fail "unit assignment, see $build/units.log"

# Power
OWN_CHIP_NETLIST=$chip_netlist OWN_LANE_NETLIST=$lane_netlist OWN_CHIP_SPEF=$chip_spef \
  OWN_LANE_SPEF=$lane_spef OWN_ACTIVITY=$activity OWN_UNITS=$build/units.tsv \
  OWN_INSTANCES=$build/instances.tsv OWN_REPORT=$build/power.rpt timeout 3600 sta -no_init -no_splash -threads $threads -exit \
  scripts/own/power_flat.tcl > $build/power.log 2>&1
status=$?
finished=$(date +%s)
[ $status -eq 0 ] || fail "sta exited with $status ($(grep -m1 -E '^(Error|FAIL)' $build/power.log)), see $build/power.log"
grep -q "^PASS power_flat" $build/power.log || fail "no verdict from sta, see $build/power.log"
# Only the black boxes of the physical cells may warn.
warning=$(grep "^Warning" $build/power.log | grep -v "^Warning 198: .* module \(bondpad_70x70\|sg13g2_Corner\|sg13g2_Filler[0-9]*\) not found" | head -n 1)
[ -z "$warning" ] || fail "sta warned: $warning"
cat $build/power.rpt
if [ -n "${OWN_ACTIVITY:-}" ]; then
  echo "power_flat: activity read from $activity, power $((finished - simulated)) s"
else
  echo "power_flat: build $((built - started)) s, simulation $((simulated - built)) s, power $((finished - simulated)) s"
fi
grep "^PASS power_flat" $build/power.log

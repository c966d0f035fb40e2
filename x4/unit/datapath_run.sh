#!/bin/bash
# Datapath unit benches of the derivative and their fault runs, on the model's vectors
# Usage: datapath_run.sh vectors | BENCH [faults]
set -uo pipefail

unit=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$unit/../.." && pwd)
out=${X4_UNIT_OUT:-$root/build/x4/unit}/datapath
rtl=${X4_RTL:-$root/build/x4/rtl}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
jobs=${X4_UNIT_JOBS:-3}
cd "$root"
mkdir -p "$out"

gate="$rtl/clock_gate.sv $unit/models/sg13g2_slgcp_1.v"
datapath="$rtl/sequencer.sv $rtl/regressor.sv $rtl/reciprocal.sv $rtl/phase_loop.sv $rtl/soft_mapper.sv"
lane="$rtl/uruk_lane_x4.sv $rtl/lane_cmac.sv $rtl/lane_scaler.sv $rtl/lane_row_file.sv $rtl/lane_booth_rows.sv
  $rtl/sram_256x64.sv $kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

for file in $gate $datapath $lane; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file (make x4-rtl builds the RTL)"
    exit 1
  fi
done

build() {
  local top=$1
  shift
  verilator --binary --timing -j "$jobs" --assert -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module "$top" --Mdir "$out/obj_$top" -o "$top" "$@" \
    > "$out/$top.build.log" 2>&1 || { tail -20 "$out/$top.build.log"; echo "$top: FAIL, no build"; return 1; }
}

# A run passes on its bench's PASS line and no error of any kind
run() {
  local top=$1
  local label=$2
  shift 2
  local log=$out/$top.$label.log
  "$out/obj_$top/$top" +vectors="$out/vectors" "$@" > "$log" 2>&1
  if grep -q "ERROR\|FAIL\|%Fatal\|%Error" "$log" || ! grep -q "^$top: PASS" "$log"; then
    grep -m 5 "ERROR\|FAIL\|%Fatal\|%Error" "$log"
    echo "$top $label: FAIL (log $log)"
    return 1
  fi
  sed -n "s/^FIGURE /$top $label FIGURE /p" "$log"
  echo "$top $label: $(grep "^$top: PASS" "$log")"
}

# A fault run must end in its bench's own FAIL verdict and show the named error. A crash or
# a run without a verdict is no such failure.
fault() {
  local top=$1
  local label=$2
  local wanted=$3
  shift 3
  local log=$out/$top.fault_$label.log
  "$out/obj_$top/$top" +vectors="$out/vectors" +verilator+error+limit+100000 "$@" > "$log" 2>&1
  if grep -q "^$top: PASS" "$log"; then
    echo "$top fault $label: FAIL, the bench passes (log $log)"
    return 1
  fi
  if ! grep -q "$top: FAIL" "$log"; then
    echo "$top fault $label: FAIL, no verdict (log $log)"
    return 1
  fi
  local pattern
  IFS=';' read -ra patterns <<< "$wanted"
  for pattern in "${patterns[@]}"; do
    if ! grep -q "$pattern" "$log"; then
      echo "$top fault $label: FAIL, fails without '$pattern' (log $log)"
      return 1
    fi
  done
  for pattern in "${patterns[@]}"; do
    echo "$top fault $label: fails as required: $(grep -m 1 "$pattern" "$log")"
  done
}

bench=${1:-}
mode=${2:-runs}
status=0
case $bench:$mode in
  vectors:runs)
    python3 "$unit/datapath_vectors.py" --out "$out/vectors" || status=1
    ;;
  reciprocal:runs)
    build datapath_reciprocal_tb $rtl/reciprocal.sv $gate "$unit/datapath_reciprocal_tb.sv" || exit 1
    for name in w24 hot high_snr range_low range_pass; do
      run datapath_reciprocal_tb $name +case=$name || status=1
    done
    ;;
  reciprocal:faults)
    fault datapath_reciprocal_tb r "r = .*, expected" +case=w24 +fault=r || status=1
    fault datapath_reciprocal_tb or "p_restart = 1, expected 0" +case=w24 +fault=or || status=1
    fault datapath_reciprocal_tb flag3 "with lane 3's flag alone" +case=w24 +fault=flag3 || status=1
    ;;
  decision:runs)
    build datapath_decision_tb $rtl/phase_loop.sv $rtl/soft_mapper.sv $gate "$unit/datapath_decision_tb.sv" || exit 1
    for name in w24 s32b cfo loop0 hot stress t16_l32 t16_l24 t16_cfo; do
      run datapath_decision_tb $name +case=$name || status=1
    done
    ;;
  decision:faults)
    fault datapath_decision_tb y "ERROR symbol 5: y = " +case=stress +fault=y || status=1
    ;;
  regressor:runs)
    build datapath_regressor_tb $rtl/regressor.sv $gate "$unit/datapath_regressor_tb.sv" || exit 1
    for name in w24 s32b hot; do
      run datapath_regressor_tb $name +case=$name || status=1
    done
    ;;
  regressor:faults)
    fault datapath_regressor_tb u_swap "u = " +case=w24 +fault=u_swap || status=1
    ;;
  sequencer:runs)
    build datapath_sequencer_tb $rtl/sequencer.sv $lane $gate "$unit/datapath_sequencer_tb.sv" || exit 1
    run datapath_sequencer_tb frames || status=1
    ;;
  sequencer:faults)
    fault datapath_sequencer_tb late_update "no update write after the first read of the next u pass" \
      +fault=late_update || status=1
    fault datapath_sequencer_tb late_update1 "first u pass read of word 0" +fault=late_update1 || status=1
    fault datapath_sequencer_tb fixed_r "seq_update after part_valid;uo_valid rows before seq_update" \
      +fault=fixed_r || status=1
    fault datapath_sequencer_tb slow_r "busy cycles per symbol and pass at most 800" +fault=slow_r || status=1
    fault datapath_sequencer_tb x_late "seq_start after seq_update, cycles" +fault=x_late || status=1
    fault datapath_sequencer_tb tap_swap "TAP_RE_HI of index 8" +fault=tap_swap || status=1
    ;;
  latency:runs)
    build latency_tb $datapath $lane $gate "$unit/latency_tb.sv" || exit 1
    for name in w24 s32b hot t16_l32 t16_cfo range_low range_pass; do
      run latency_tb $name +case=$name || status=1
    done
    run latency_tb w24_frames2 +case=w24 +frames=2 || status=1
    run latency_tb high_snr_frames2 +case=high_snr +frames=2 || status=1
    ;;
  latency:faults)
    fault latency_tb gain_delay1 "gain latency is not 11" +case=w24 +gain_delay=1 || status=1
    fault latency_tb gain_delay2 "gain latency over 12" +case=w24 +gain_delay=2 || status=1
    fault latency_tb feedback_delay1 "decision feedback latency is not 4" +case=w24 +feedback_delay=1 || status=1
    fault latency_tb feedback_delay3 "decision feedback latency over 6" +case=w24 +feedback_delay=3 || status=1
    fault latency_tb taps "TAP_RE_HI = " +case=w24 +fault=taps || status=1
    fault latency_tb late_update "lane 2 update write after the first read of the next u pass" \
      +case=w24 +fault=late_update || status=1
    fault latency_tb slow_decoder "busy cycles per symbol and pass at most 800" +case=w24 +fault=slow_decoder || status=1
    fault latency_tb late_update1 "lane 2 first u pass read of word 0" +case=w24 +fault=late_update1 || status=1
    fault latency_tb x_late "seq_start after seq_update = ;first u pass read in the cycle after the last update write" \
      +case=w24 +fault=x_late || status=1
    fault latency_tb lane3_late "lane 3 uo_valid rows before seq_update;lane 3 part_valid before seq_update" \
      +case=w24 +fault=lane3_late || status=1
    fault latency_tb bc_u "u broadcast = " +case=w24 +fault=bc_u || status=1
    ;;
  icarus:runs)
    # The reciprocal, phase loop and regressor benches again in four-state simulation. The
    # sequencer bench with its lane takes over two minutes in Icarus, and the harness's
    # assertions are beyond it.
    command -v iverilog > /dev/null && command -v vvp > /dev/null || { echo "FAIL: no Icarus"; exit 1; }
    mkdir -p "$out/icarus"
    icarus() {
      local top=$1
      shift
      rm -f "$out/icarus/$top.vvp"
      iverilog -g2012 -o "$out/icarus/$top.vvp" "$@" > "$out/icarus/$top.build.log" 2>&1
      [ -f "$out/icarus/$top.vvp" ] || { grep -v "sorry: constant selects" "$out/icarus/$top.build.log" | head; \
        echo "$top: FAIL, no Icarus build"; return 1; }
    }
    icarus_run() {
      local top=$1
      local label=$2
      shift 2
      local log=$out/icarus/$top.$label.log
      vvp -n "$out/icarus/$top.vvp" +vectors="$out/vectors" "$@" > "$log" 2>&1
      if grep -q "ERROR\|FAIL\|FATAL\|internal error" "$log" || ! grep -q "^$top: PASS" "$log"; then
        grep -m 5 "ERROR\|FAIL\|FATAL\|internal error" "$log"
        echo "$top $label on Icarus: FAIL (log $log)"
        return 1
      fi
      echo "$top $label on Icarus: $(grep "^$top: PASS" "$log")"
    }
    icarus datapath_reciprocal_tb $rtl/reciprocal.sv $gate "$unit/datapath_reciprocal_tb.sv" || status=1
    icarus datapath_decision_tb $rtl/phase_loop.sv $rtl/soft_mapper.sv $gate "$unit/datapath_decision_tb.sv" || status=1
    icarus datapath_regressor_tb $rtl/regressor.sv $gate "$unit/datapath_regressor_tb.sv" || status=1
    icarus_run datapath_reciprocal_tb w24 +case=w24 || status=1
    icarus_run datapath_decision_tb stress +case=stress || status=1
    icarus_run datapath_decision_tb cfo +case=cfo || status=1
    icarus_run datapath_decision_tb t16_l32 +case=t16_l32 || status=1
    icarus_run datapath_regressor_tb w24 +case=w24 || status=1
    ;;
  *)
    echo "unknown bench '$bench' or mode '$mode'"
    status=1
    ;;
esac
exit $status

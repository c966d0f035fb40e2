#!/usr/bin/env bash
# Every unit bench of the derivative and its fault runs; fails if any of them fails
set -uo pipefail

unit=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$unit/../.." && pwd)
export X4_UNIT_OUT=${X4_UNIT_OUT:-$root/build/x4/unit}
export X4_RTL=${X4_RTL:-$root/build/x4/rtl}
logs=$X4_UNIT_OUT/logs
cd "$root"

# Tools and files. Each bench script checks its own RTL files as well.
missing=""
for tool in verilator python3 g++ make iverilog vvp; do
  command -v "$tool" > /dev/null || missing="$missing $tool"
done
if command -v verilator > /dev/null; then
  major=$(verilator --version | sed -n 's/^Verilator \([0-9]*\)\..*/\1/p')
  [ -n "$major" ] && [ "$major" -ge 5 ] || missing="$missing verilator-5"
fi
for file in "$X4_RTL/uruk_lane_x4.sv" "$X4_RTL/sequencer.sv" "$X4_RTL/reciprocal.sv" \
  "$X4_RTL/phase_loop.sv" "$X4_RTL/regressor.sv" "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  model/uruk/lane.py; do
  [ -f "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
  echo "FAIL: missing$missing (make x4-rtl builds the RTL)"
  exit 1
fi
rm -rf "$logs"
mkdir -p "$logs"

# Each step writes its log and, when it ends, its exit status. Three steps run at a time,
# each compiling on one thread.
export X4_UNIT_JOBS=1
step() {
  local name=$1
  shift
  "$@" > "$logs/$name.log" 2>&1
  echo $? > "$logs/$name.status"
}

wait_for() {
  local waited=0
  while [ ! -f "$logs/$1.status" ] && [ $waited -lt 1200 ]; do
    sleep 1
    waited=$((waited + 1))
  done
}

started=$(date +%s)
step vectors bash "$unit/datapath_run.sh" vectors

# The lane bench runs at the sequencer's measured hold, the cycles from seq_update to the next
# seq_start, so that its first u pass read is checked against the lane's last update write.
{
  step lane_build python3 "$unit/lane_run.py" --build-only --jobs 1
  wait_for sequencer
  hold=$(sed -n 's/.*FIGURE seq_update_to_seq_start \([0-9]*\)$/\1/p' "$logs/sequencer.log" | head -1)
  if [ -z "$hold" ]; then
    for name in lane lane_faults; do
      echo "FAIL: the sequencer bench gives no seq_update_to_seq_start" > "$logs/$name.log"
      echo 1 > "$logs/$name.status"
    done
  else
    step lane python3 "$unit/lane_run.py" --no-build --hold "$hold"
    step lane_faults python3 "$unit/lane_run.py" --no-build --hold "$hold" --faults
  fi
} &
{
  step sequencer bash "$unit/datapath_run.sh" sequencer
  step sequencer_faults bash "$unit/datapath_run.sh" sequencer faults
  step reciprocal bash "$unit/datapath_run.sh" reciprocal
  step reciprocal_faults bash "$unit/datapath_run.sh" reciprocal faults
  step decision bash "$unit/datapath_run.sh" decision
  step decision_faults bash "$unit/datapath_run.sh" decision faults
} &
{
  step latency bash "$unit/datapath_run.sh" latency
  step latency_faults bash "$unit/datapath_run.sh" latency faults
  step regressor bash "$unit/datapath_run.sh" regressor
  step regressor_faults bash "$unit/datapath_run.sh" regressor faults
  step icarus bash "$unit/datapath_run.sh" icarus
} &
wait

# One line per bench and per set of fault runs
status=0
for name in vectors lane_build lane lane_faults sequencer sequencer_faults reciprocal reciprocal_faults \
  decision decision_faults regressor regressor_faults latency latency_faults icarus; do
  if [ ! -f "$logs/$name.status" ]; then
    echo "FAIL $name: no verdict (log $logs/$name.log)"
    status=1
  elif [ "$(cat "$logs/$name.status")" != 0 ]; then
    echo "FAIL $name (log $logs/$name.log)"
    grep -m 8 "FAIL\|ERROR\|%Error" "$logs/$name.log" | sed 's/^/  /'
    status=1
  else
    echo "PASS $name"
  fi
done

# The figures: the hold and the bank timing from the sequencer bench, the lane bench and the
# harness of four lanes, which must agree, cycles per symbol and pass on the workload's frame
# of 24 symbols and 4 passes, and both latencies
echo "figures:"
sed -n 's/^datapath_sequencer_tb frames FIGURE /  sequencer bench: /p' "$logs/sequencer.log"
sed -n 's/^FIGURE \(lane_hold\|lane_last_write_after_update\|lane_first_read_after_last_write\) /  lane bench: \1 /p' \
  "$logs/lane.log" | sort -u
sed -n 's/^latency_tb w24 FIGURE /  harness, w24: /p' "$logs/latency.log"
grep -h "^latency_tb .* FIGURE \(gain_latency\|decision_feedback_latency\|seq_update_to_seq_start\) " \
  "$logs/latency.log" | sed 's/^latency_tb [^ ]* FIGURE /  harness, every case: /' | sort | uniq -c
holds=$( (grep -h "FIGURE seq_update_to_seq_start" "$logs/sequencer.log" "$logs/latency.log";
  grep -h "^FIGURE lane_hold" "$logs/lane.log") 2>/dev/null | awk '{print $NF}' | sort -u | wc -l)
if [ "$holds" != 1 ]; then
  echo "FAIL hold: the benches run at different holds, or give none"
  status=1
fi
echo "run_all: $(( $(date +%s) - started )) s"
exit $status

#!/usr/bin/env bash
# Equivalence proofs of the ECO 1 mutant survivors, each with a variant that must fail
# Usage: run.sh RTL_FOLDER BUILD_FOLDER [TASK...]
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: run.sh RTL_FOLDER BUILD_FOLDER [TASK...]" >&2
  exit 2
fi
proofs=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$1" && pwd)
out=$2
shift 2

# Task, proof folder, SBY task, expected verdict, time limit (s)
tasks=(
  "fifo_full             fifo_full      four_edges   PASS 900"
  "fifo_full_three_edges fifo_full      three_edges  FAIL 300"
  "decoder_steps         decoder_steps  prove        PASS 300"
  "decoder_steps_free    decoder_steps  free_start   FAIL 300"
  "pass_count            pass_count     idle         PASS 1500"
  "pass_count_every      pass_count     every_state  FAIL 300"
)

# Sources of each proof, with the gold and mutant copies made from the RTL.
# Each step returns on failure by itself, because set -e is off inside the
# caller's if.
setup_fifo_full() {
  local dir=$1
  cp "$rtl/sync_bit.sv" "$dir/" || return 1
  python3 "$proofs/rtl_copy.py" "$rtl/ingress_fifo.sv" "$dir/ingress_fifo.sv" \
    --edits "$proofs/fifo_full/one_bit.edits" || return 1
  python3 "$proofs/rtl_copy.py" "$rtl/ingress_fifo.sv" "$dir/ingress_fifo_mutant.sv" \
    --edits "$proofs/fifo_full/one_bit.edits" --edits "$proofs/fifo_full/sync_inverted.edits" \
    --rename ingress_fifo ingress_fifo_mutant || return 1
}

setup_decoder_steps() {
  local dir=$1 task=$2 edits=(--edits "$proofs/decoder_steps/shadow.edits")
  if [ "$task" = free_start ]; then
    edits+=(--edits "$proofs/decoder_steps/free_start.edits")
  fi
  cp "$rtl/dec_output.sv" "$rtl/dec_least4.sv" "$rtl/dec_halve.sv" "$dir/" || return 1
  python3 "$proofs/rtl_copy.py" "$rtl/map_decoder.sv" "$dir/map_decoder.sv" "${edits[@]}" || return 1
}

setup_pass_count() {
  local dir=$1 task=$2
  cp "$rtl/sequencer.sv" "$dir/" || return 1
  python3 "$proofs/rtl_copy.py" "$rtl/sequencer.sv" "$dir/sequencer_mutant.sv" \
    --edits "$proofs/pass_count/$task.edits" --rename sequencer sequencer_mutant || return 1
  python3 "$proofs/miter.py" "$dir/sequencer.sv" sequencer "$dir/miter.sv" || return 1
}

# Verdict from the DONE line of the SBY log, checked against the return code
verdict_of() {
  local log=$1 rc=$2 line
  if [ "$rc" -eq 124 ] || [ "$rc" -eq 137 ]; then
    echo TIMEOUT
    return
  fi
  line=$(grep -E "DONE \([A-Z]+, rc=[0-9]+\)" "$log" 2>/dev/null | tail -n 1 || true)
  if [ -z "$line" ]; then
    echo NO_LOG
    return
  fi
  local status=${line##*DONE (}
  status=${status%%,*}
  case "$status:$rc" in
    PASS:0|FAIL:2) echo "$status" ;;
    *) echo "$status(rc=$rc)" ;;
  esac
}

selected=("$@")
for name in "${selected[@]}"; do
  if ! printf "%s\n" "${tasks[@]}" | grep -q "^$name "; then
    echo "eco1 proofs: no task $name" >&2
    exit 2
  fi
done

run=0
missed=0
mkdir -p "$out"
for entry in "${tasks[@]}"; do
  read -r name proof sby_task expected limit <<< "$entry"
  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $name "* ]]; then
    continue
  fi
  run=$((run + 1))
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$proofs/$proof"/* "$proofs/clock_gate.sv" "$dir/"

  start=$SECONDS
  if ! "setup_$proof" "$dir" "$sby_task" > "$dir/setup.log" 2>&1; then
    verdict=SETUP_ERROR
    sed 's/^/  /' "$dir/setup.log"
  else
    # timeout kills the process group, so the engines end with SBY
    rc=0
    (cd "$dir" && timeout -k 30 "$limit" sby -f "$proof.sby" "$sby_task") > "$dir/sby.log" 2>&1 || rc=$?
    verdict=$(verdict_of "$dir/${proof}_$sby_task/logfile.txt" "$rc")
  fi
  seconds=$((SECONDS - start))

  if [ "$verdict" = "$expected" ]; then
    result=ok
  else
    result=MISSED
    missed=$((missed + 1))
  fi
  detail=$(grep -oE "(failed assertion|counterexample).* step [0-9]+" "$dir/sby.log" 2>/dev/null \
    | grep -oE "step [0-9]+$" | head -n 1 || true)
  printf "%-22s %-12s expected %-4s %6d s  %-6s %s\n" "$name" "$verdict" "$expected" "$seconds" "$result" "$detail"
done

if [ "$missed" -gt 0 ]; then
  echo "eco1 proofs: FAILED, $missed of $run tasks without their expected verdict (logs in $out)"
  exit 1
fi
echo "eco1 proofs: all $run tasks gave their expected verdict"

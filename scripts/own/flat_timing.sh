#!/usr/bin/env bash
# Flat timing of a level (uruk_chip by default) in both modes at the slow and fast corners, one sta session each
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:-uruk_chip}
out=${OWN_OUT:-build/own/timing}
mkdir -p $out
failed=0
for mode in func scan; do
  for corner in slow fast; do
    log=$out/${level}_${mode}_${corner}.log
    OWN_LEVEL=$level OWN_MODE=$mode OWN_CORNER=$corner timeout 1800 \
      sta -no_init -no_splash -threads ${OWN_THREADS:-4} -exit scripts/own/flat_timing.tcl > $log 2>&1
    status=$?
    grep -E "^(PASS|FAIL) " $log
    if [ $status -ne 0 ]; then
      failed=1
      grep -q "^FAIL " $log || echo "FAIL flat_timing $level $mode $corner: could not run ($(grep -m1 '^Error' $log || echo "exit $status")), see $log"
    fi
  done
done
exit $failed

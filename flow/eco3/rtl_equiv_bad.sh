#!/usr/bin/env bash
# The RTL equivalence check on a copy of the gate RTL whose y_re gate in lane_scaler has lost its clear term
# Usage: rtl_equiv_bad.sh GOLD_RTL GATE_RTL OUT_FOLDER
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: rtl_equiv_bad.sh GOLD_RTL GATE_RTL OUT_FOLDER" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
gold=$1
gate=$2
out=$3

# Bad copy
rm -rf "$out/rtl"
mkdir -p "$out/rtl" || exit 1
cp "$gate"/*.sv "$out/rtl/" || exit 1
python3 "$root/eco/proofs/rtl_copy.py" "$gate/lane_scaler.sv" "$out/rtl/lane_scaler.sv" \
  --edits "$here/rtl_equiv_clear_dropped.edits" || exit 1

# Check, which must fail on y_re in both modules that hold the scaler
rc=0
bash "$here/rtl_equiv.sh" "$gold" "$out/rtl" "$out/equiv" lane_scaler uruk_lane | tee "$out/equiv.txt" || rc=$?
missed=0
if [ $rc -ne 1 ]; then
  echo "rtl_equiv_bad: the check returned $rc, expected 1"
  missed=1
fi
grep -qE "^FAIL  lane_scaler .*unproven registers: (.* )?y_re( |;)" "$out/equiv.txt" || {
  echo "rtl_equiv_bad: no FAIL of lane_scaler naming y_re"
  missed=1
}
grep -qE "^FAIL  uruk_lane .*unproven registers: (.* )?[^ ]*\.y_re( |;)" "$out/equiv.txt" || {
  echo "rtl_equiv_bad: no FAIL of uruk_lane naming the scaler's y_re"
  missed=1
}
if [ $missed -ne 0 ]; then
  echo "rtl_equiv_bad: FAIL, the check did not reject the bad copy as expected"
  exit 1
fi
echo "rtl_equiv_bad: PASS, the check rejected the bad copy and named y_re"

#!/usr/bin/env bash
# Proves the patched netlist equal to the new synthesis at every endpoint,
# with registers, macros and pads cut into shared inputs: both cut netlists
# are mapped to AIGs and compared by ABC's cec.
# Usage: cut_proof.sh CUT_FOLDER REPORT
set -euo pipefail
cut=$1
report=$2
for file in "$cut/cut_new.v" "$cut/cut_patched.v"; do
  test -s "$file" || { echo "cut_proof: missing $file"; exit 1; }
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
for which in new patched; do
  cat > "$work/$which.ys" <<SCRIPT
read_liberty -ignore_miss_func -ignore_miss_dir $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $cut/cut_$which.v
hierarchy -check -top cut_$which
flatten -wb
opt_clean
techmap
opt -fast
aigmap
opt_clean
write_aiger $work/$which.aig
SCRIPT
  yosys -q -l "$work/$which.log" "$work/$which.ys" > /dev/null 2>&1 \
    || { tail -n 20 "$work/$which.log"; echo "cut proof: FAILED (Yosys on cut_$which)"; exit 1; }
done
log=${report%.txt}.log
{
  yosys-abc -c "read_aiger $work/new.aig; print_stats"
  yosys-abc -c "read_aiger $work/patched.aig; print_stats"
  yosys-abc -c "cec -v $work/new.aig $work/patched.aig"
} > "$log" 2>&1 || true
if grep -q "Networks are equivalent" "$log"; then
  { echo "cut proof: patched netlist equals the new synthesis at every endpoint (ABC cec)"; \
    grep -E "i/o =|equivalent" "$log" | sed 's/\x1b\[[0-9;]*m//g'; } > "$report"
  cat "$report"
else
  sed 's/\x1b\[[0-9;]*m//g' "$log" | grep -v '^INPUT\|^OUTPUT' | cut -c1-300 | tail -n 20
  echo "cut proof: FAILED (the networks differ or the check did not finish)"
  exit 1
fi

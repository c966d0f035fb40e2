#!/usr/bin/env bash
# RTL equivalence of the ECO 3 clock gating against the previous release, register by register, with scan_en at 0
# Usage: rtl_equiv.sh GOLD_RTL GATE_RTL OUT_FOLDER [MODULE...]
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: rtl_equiv.sh GOLD_RTL GATE_RTL OUT_FOLDER [MODULE...]" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
gold=$1
gate=$2
out=$3
shift 3
selected=("$@")
limit=${RTL_EQUIV_LIMIT:-2400}
model=$root/eco/proofs/clock_gate.sv
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
  echo "rtl_equiv: FAIL, $1"
  exit 1
}

# Inputs and tools
for tool in yosys timeout diff; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for path in "$here/rtl_equiv.tcl" "$model" \
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  "$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib" \
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib" \
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib" \
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"; do
  [ -f "$path" ] || fail "$path does not exist"
done
for folder in "$gold" "$gate"; do
  [ -d "$folder" ] || fail "$folder is not a folder"
  ls "$folder"/*.sv > /dev/null 2>&1 || fail "no .sv file in $folder"
done
gold=$(cd "$gold" && pwd)
gate=$(cd "$gate" && pwd)
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)

# Changed modules, one module per file
diff -rq "$gold" "$gate" > "$out/changes.txt" 2>&1
[ $? -le 1 ] || fail "diff of $gold and $gate did not run, see $out/changes.txt"
modules=()
only=()
while read -r line; do
  case "$line" in
    "Files "*" differ")
      file=${line% differ}
      file=${file##*/}
      [[ "$file" == *.sv ]] || fail "changed file that is not RTL: $line"
      modules+=("${file%.sv}")
      ;;
    "Only in "*)
      only+=("$line")
      ;;
    *)
      fail "unparsed line of diff: $line"
      ;;
  esac
done < "$out/changes.txt"
[ ${#modules[@]} -gt 0 ] || [ ${#only[@]} -gt 0 ] || fail "no module differs between $gold and $gate"
for name in "${selected[@]}"; do
  printf "%s\n" "${modules[@]}" | grep -qx "$name" || fail "$name is not a changed module"
done
for module in "${modules[@]}"; do
  grep -q "^module $module\b" "$gate/$module.sv" || fail "$gate/$module.sv does not hold module $module"
done

proved=0
failed=()
for line in "${only[@]}"; do
  echo "FAIL  file without a counterpart: ${line#Only in }"
  failed+=("${line#Only in }")
done

for module in "${modules[@]}"; do
  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $module "* ]]; then
    continue
  fi
  work=$out/$module
  rm -rf "$work"
  mkdir -p "$work"

  # Proof
  # timeout ends the whole group, and its own code tells a time-out from a failed run.
  start=$SECONDS
  rc=0
  timeout -k 30 "$limit" yosys -q -l "$work/yosys.log" -c "$here/rtl_equiv.tcl" -- \
    "$gold" "$gate" "$module" "$work" "$model" > "$work/yosys.out" 2>&1 || rc=$?
  seconds=$((SECONDS - start))

  # Verdict
  reason=""
  if [ $rc -eq 124 ] || [ $rc -eq 137 ]; then
    reason="time-out after $limit s"
  elif [ $rc -ne 0 ]; then
    reason="yosys returned $rc: $(grep -m 1 "ERROR" "$work/yosys.out" "$work/yosys.log" 2>/dev/null | head -n 1 | cut -d: -f2-)"
  elif ! grep -qE "^Found [0-9]+ \\\$equiv cells in equiv:" "$work/status" 2>/dev/null; then
    reason="no equivalence status in $work/status"
  fi

  if [ -z "$reason" ]; then
    # Registers without a public name have no compare point of their own and
    # are free state in the proof, so they can only make it fail.
    sed -n 's|^[^/]*/\([^$].*\)$|\1|p' "$work/gold.registers" | sort -u > "$work/gold.names"
    sed -n 's|^[^/]*/\([^$].*\)$|\1|p' "$work/gate.registers" | sort -u > "$work/gate.names"
    sed -n 's|^equiv/\(.*\)_gold$|\1|p' "$work/matched" | sort -u > "$work/matched.names"
    gold_only=$(comm -23 "$work/gold.names" "$work/gate.names" | tr '\n' ' ')
    gate_only=$(comm -13 "$work/gold.names" "$work/gate.names" | tr '\n' ' ')
    unmatched=$(comm -23 "$work/gold.names" "$work/matched.names" | tr '\n' ' ')
    sed -n 's|^  Unproven \$equiv .*: \\\([^ ]*\)_gold\( \[[0-9]*\]\)\? \\.*$|\1|p' "$work/status" \
      | sort -u > "$work/unproven.names"
    unproven=$(grep -c "^  Unproven " "$work/status")
    if [ "$unproven" -gt 0 ] && [ ! -s "$work/unproven.names" ]; then
      reason="$unproven unproven points that could not be named, see $work/status;"
    fi
    registers=$(comm -12 "$work/unproven.names" "$work/gold.names" | tr '\n' ' ')
    others=$(comm -23 "$work/unproven.names" "$work/gold.names" | tr '\n' ' ')
    [ -z "$gold_only" ] || reason="$reason registers only in the gold RTL: ${gold_only% };"
    [ -z "$gate_only" ] || reason="$reason registers only in the gate RTL: ${gate_only% };"
    [ -z "$unmatched" ] || reason="$reason registers without a compare point: ${unmatched% };"
    [ -z "$registers" ] || reason="$reason unproven registers: ${registers% };"
    [ -z "$others" ] || reason="$reason other unproven points: ${others% };"
    if [ -z "$reason" ] && ! grep -q "Equivalence successfully proven!" "$work/status"; then
      reason="equiv_status did not report the proof complete, see $work/status"
    fi
  fi

  if [ -z "$reason" ]; then
    bits=$(grep -oE "^Found [0-9]+" "$work/status" | cut -d" " -f2)
    nets=$(grep -c . "$work/matched.names")
    count=$(grep -c . "$work/gold.names")
    printf "PASS  %-18s %5d s  %d registers, %d compared nets, %d bits proved by the solver\n" \
      "$module" "$seconds" "$count" "$nets" "$bits"
    proved=$((proved + 1))
  else
    printf "FAIL  %-18s %5d s  %s\n" "$module" "$seconds" "${reason# }"
    failed+=("$module")
  fi
done

total=$((proved + ${#failed[@]}))
if [ ${#failed[@]} -gt 0 ]; then
  echo "rtl_equiv: FAIL, ${#failed[@]} of $total not proved: ${failed[*]} (logs in $out)"
  exit 1
fi
echo "rtl_equiv: PASS, all $total changed modules proved equivalent with scan_en at 0 (logs in $out)"

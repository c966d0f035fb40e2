#!/usr/bin/env bash
# Output equivalence of each module with gated pipeline stages against the previous release, by k-induction
# Usage: run.sh GOLD_RTL GATE_RTL OUT_FOLDER [MODULE...]
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: run.sh GOLD_RTL GATE_RTL OUT_FOLDER [MODULE...]" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
gold=$1
gate=$2
out=$3
shift 3
selected=("$@")
limit=${PIPELINE_EQUIV_LIMIT:-1200}
depth=${PIPELINE_EQUIV_DEPTH:-8}
table=$here/registers.txt
model=$root/eco/proofs/clock_gate.sv

fail() {
  echo "pipeline_equiv: FAIL, $1"
  exit 1
}

# Inputs and tools
for tool in yosys sby z3 timeout python3; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
for path in "$table" "$model" "$here/miter.py" "$root/eco/proofs/rtl_copy.py"; do
  [ -f "$path" ] || fail "$path does not exist"
done
for folder in "$gold" "$gate"; do
  [ -d "$folder" ] || fail "$folder is not a folder"
done
gold=$(cd "$gold" && pwd)
gate=$(cd "$gate" && pwd)
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)

modules=($(sed 's/#.*//' "$table" | awk 'NF { print $1 }' | sort -u))
[ ${#modules[@]} -gt 0 ] || fail "no module in $table"
for name in "${selected[@]}"; do
  printf "%s\n" "${modules[@]}" | grep -qx "$name" || fail "$name is not a module of $table"
done

proved=0
failed=()
for module in "${modules[@]}"; do
  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $module "* ]]; then
    continue
  fi
  work=$out/$module
  rm -rf "$work"
  mkdir -p "$work"
  start=$SECONDS
  reason=""

  # Sources and miter
  for side in "$gold" "$gate"; do
    [ -f "$side/$module.sv" ] || reason="no $side/$module.sv"
  done
  if [ -z "$reason" ]; then
    cp "$model" "$work/clock_gate.sv"
    cp "$gate/$module.sv" "$work/$module.sv"
    python3 "$root/eco/proofs/rtl_copy.py" "$gold/$module.sv" "$work/${module}_gold.sv" \
      --rename "$module" "${module}_gold" > "$work/setup.log" 2>&1 || reason="rtl_copy.py failed, see $work/setup.log"
  fi
  sources="${module}_gold.sv $module.sv clock_gate.sv"
  read_design="read_slang $sources --top ${module}_gold --top $module
proc
setattr -mod -unset top
flatten
memory -nomap
memory_map
opt_clean"
  if [ -z "$reason" ]; then
    printf "%s\nwrite_json before.json\ntee -q -o registers.txt select -list t:\$*dff* %%co:+[Q] t:\$*dff* %%d\nexpose -dff %s_gold %s\nwrite_json after.json\n" \
      "$read_design" "$module" "$module" > "$work/ports.ys"
    (cd "$work" && yosys -q -s ports.ys) >> "$work/setup.log" 2>&1 || reason="yosys could not read the sides, see $work/setup.log"
  fi
  if [ -z "$reason" ]; then
    python3 "$here/miter.py" "$module" "$work/before.json" "$work/after.json" "$work/registers.txt" "$table" "$work/miter.sv" \
      >> "$work/setup.log" 2>&1 || reason="miter.py failed: $(tail -n 1 "$work/setup.log")"
  fi

  # Proof
  # z3 because the installed Yices can pass a false property on wide sums;
  # timeout ends the process group, so the solver ends with SBY
  if [ -z "$reason" ]; then
    cat > "$work/$module.sby" <<SBY
[options]
mode prove
depth $depth
multiclock on

[engines]
smtbmc z3

[script]
$read_design
expose -dff ${module}_gold $module
read_verilog -formal -sv miter.sv
hierarchy -check -top miter
prep -top miter

[files]
${module}_gold.sv
$module.sv
clock_gate.sv
miter.sv
SBY
    rc=0
    (cd "$work" && timeout -k 30 "$limit" sby -f "$module.sby") > "$work/sby.log" 2>&1 || rc=$?
    line=$(grep -E "DONE \([A-Z]+, rc=[0-9]+\)" "$work/$module/logfile.txt" 2>/dev/null | tail -n 1)
    status=${line##*DONE (}
    status=${status%%,*}
    if [ $rc -eq 124 ] || [ $rc -eq 137 ]; then
      reason="time-out after $limit s"
    elif [ -z "$line" ]; then
      reason="no verdict in the SBY log (rc $rc), see $work/sby.log"
    elif [ "$status:$rc" != "PASS:0" ]; then
      reason="$status (rc $rc): $(grep -m 1 -oE "(Assert failed|failed assertion|Reached TIMEOUT|induction step failed|base case failed).*" "$work/sby.log")"
    fi
  fi
  seconds=$((SECONDS - start))

  if [ -z "$reason" ]; then
    count=$(grep -c "^ *assert\|^ *if (gold_" "$work/miter.sv")
    printf "PASS  %-12s %5d s  outputs equal by %d-step induction, %s registers gated behind their valid\n" \
      "$module" "$seconds" "$depth" "$(sed 's/#.*//' "$table" | awk -v m="$module" '$1 == m' | wc -l)"
    proved=$((proved + 1))
  else
    printf "FAIL  %-12s %5d s  %s\n" "$module" "$seconds" "$reason"
    failed+=("$module")
  fi
done

total=$((proved + ${#failed[@]}))
if [ ${#failed[@]} -gt 0 ]; then
  echo "pipeline_equiv: FAIL, ${#failed[@]} of $total not proved: ${failed[*]} (logs in $out)"
  exit 1
fi
echo "pipeline_equiv: PASS, the outputs of all $total modules proved equal with scan_en at 0 (logs in $out)"

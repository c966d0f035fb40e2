#!/usr/bin/env bash
# Clock report of the chip from the hand-off netlists and SPEF: HANDOFF OUTPUT WORK
set -euo pipefail
handoff=$1
output=$2
work=$3
chip=${HANDOFF_CHIP:-build/chip}
lane=${HANDOFF_LANE:-build/lane}
declare -A database=([uruk_lane]=$lane/final.odb [uruk_chip]=$chip/final.odb)

# The flat clock script reads a sign-off run's layout and parasitics, so the
# hand-off views are laid out as one for each level.
for level in uruk_lane uruk_chip; do
  views=$work/views/$level
  mkdir -p $views/layout $views/parasitics
  ln -sf $PWD/$handoff/verilog/$level.v $views/layout/final.v
  ln -sf $PWD/${database[$level]} $views/layout/final.odb
  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    ln -sf $PWD/$handoff/spef/${level}_${corner%%_*}.spef $views/parasitics/$corner.spef
  done
done

report=$output.part
mkdir -p "$(dirname "$output")"
{
  echo "uruk_chip clock report: insertion and skew of clk over every flop and SRAM clock pin, and each"
  echo "SRAM's clock-pin arrival against the flops that launch into it and capture from it. Flat, late"
  echo "arrivals in ns, from the hand-off netlists and SPEF. Verdicts are against the specification's"
  echo "limits (insertion 3.5 ns, skew 0.6 ns)."
} > $report
for mode in func scan; do
  for corner in slow fast; do
    out=$work/clocks/${mode}_$corner
    log=$work/clocks/${mode}_$corner.log
    mkdir -p $out
    OWN_LEVEL=uruk_chip OWN_MODE=$mode OWN_CORNER=$corner OWN_OUT=$out OWN_REPORT_ONLY=1 \
      OWN_CHIP_SIGNOFF=$work/views/uruk_chip OWN_LANE_SIGNOFF=$work/views/uruk_lane OWN_CHIP_DB=${database[uruk_chip]} \
      OWN_LANE_DB=${database[uruk_lane]} \
      timeout 1800 sta -no_init -no_splash -exit -threads 4 scripts/own/clocks.tcl > $log 2>&1 \
      || { tail -n 20 $log; echo "clocks: $mode $corner could not run, see $log" >&2; exit 1; }
    figures=$(grep -E "^(PASS|FAIL) clock_(insertion|skew|handoff)" $log || true)
    if [ "$(grep -c clock_insertion <<< "$figures")" != 1 ] || [ "$(grep -c clock_skew <<< "$figures")" != 1 ]; then
      echo "clocks: no insertion or skew in $log" >&2
      exit 1
    fi
    {
      echo
      echo "== $mode mode, $corner corner"
      echo "$figures"
      tail -n +2 $out/uruk_chip_handoff.txt
    } >> $report
  done
done
mv $report $output

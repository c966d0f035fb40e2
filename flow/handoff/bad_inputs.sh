#!/usr/bin/env bash
# The hand-off checks on bad inputs: HANDOFF WORK. Each must say FAIL, else this fails.
set -uo pipefail
handoff=$1
work=$2
failed=0

# A copy of the hand-off that links every view but the one under test
bad_copy() {
  local copy=$work/$1
  rm -rf $copy
  mkdir -p $copy
  for folder in $handoff/*/; do
    mkdir -p $copy/$(basename $folder)
    for view in $folder*; do
      ln -s $PWD/$view $copy/$(basename $folder)/$(basename $view)
    done
  done
  echo $copy
}

# A check that could not run has not caught the bad input.
caught() {
  local log=$1 pattern=$2 name=$3
  local verdict
  verdict=$(grep -m1 "^FAIL $pattern" $log || true)
  if [ -n "$verdict" ] && [[ $verdict != *"could not run"* ]]; then
    echo "bad input caught: $verdict"
  else
    echo "bad input missed: $name, see $log"
    failed=1
  fi
}

# The lane's LEF with one line added after routing
copy=$(bad_copy tampered_lef)
rm $copy/lef/uruk_lane.lef
cp $handoff/lef/uruk_lane.lef $copy/lef/uruk_lane.lef
echo "# edited by hand" >> $copy/lef/uruk_lane.lef
$PYTHON_EXE flow/handoff/check.py $copy $work/tampered_lef_check > $work/tampered_lef.log 2>&1
caught $work/tampered_lef.log handoff_lane_lef "tampered lane LEF"

# The lane's slow Liberty in place of the fast one
copy=$(bad_copy wrong_corner)
ln -sf $PWD/$handoff/lib/uruk_lane_slow.lib $copy/lib/uruk_lane_fast.lib
$PYTHON_EXE flow/handoff/check.py $copy $work/wrong_corner_check > $work/wrong_corner.log 2>&1
caught $work/wrong_corner.log "handoff_timing func fast" "lane Liberty of the wrong corner"

# The chip's nominal SPEF in place of its slow one
copy=$(bad_copy nominal_spef)
ln -sf $PWD/$handoff/spef/uruk_chip_typ.spef $copy/spef/uruk_chip_slow.spef
$PYTHON_EXE flow/handoff/check.py $copy $work/nominal_spef_check > $work/nominal_spef.log 2>&1
caught $work/nominal_spef.log "handoff_spef uruk_chip slow" "nominal SPEF at the slow corner"

exit $failed

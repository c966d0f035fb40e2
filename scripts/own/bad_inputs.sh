#!/usr/bin/env bash
# The own checks on bad inputs: each must say FAIL, else this fails
set -uo pipefail
cd "$(dirname "$0")/../.."
bad=build/own/bad
mkdir -p $bad
failed=0

# Hold buffers: 12,000 delay cells added to the routed lane
rm -f $bad/lane_delays.odb
openroad -no_init -exit -threads 2 scripts/own/bad_hold_buffers.tcl > $bad/hold.log 2>&1
OWN_DB=$bad/lane_delays.odb timeout 600 openroad -no_init -exit -threads 2 scripts/own/area.tcl \
  > $bad/area.log 2>&1
if grep -q "^FAIL hold_buffers" $bad/area.log; then
  echo "bad input caught: $(grep '^FAIL hold_buffers' $bad/area.log)"
else
  echo "bad input missed: hold buffers"; failed=1
fi

# Scan shift: the chip before its chains are stitched. The check writes to
# build/own/scan beside its scripts/, so it runs in a folder of links to
# keep the files of the routed chip's run.
tree=$bad/scan_unstitched
rm -rf $tree
mkdir -p $tree
ln -s "$PWD/scripts" $tree/scripts
ln -s "$PWD/tb" $tree/tb
OWN_CHIP_DB=$PWD/build/chip/scan.odb OWN_LANE_DB=$PWD/build/lane/final.odb $tree/scripts/own/scan_shift.sh \
  > $bad/scan.log 2>&1
if grep -q "^scan_shift: FAIL: chain rules" $bad/scan.log; then
  echo "bad input caught: $(grep '^scan_shift: FAIL' $bad/scan.log)"
else
  echo "bad input missed: scan shift"; failed=1
fi

# Four-state reset: the committed RTL with the sequencer's busy flag out of
# its reset, beside the same RTL unchanged, which must pass. The check
# writes its files to build/verify next to its own tb/, so each copy runs
# in a folder of its own with links to tb/ and designs/, and build/verify
# stays as it is.
for copy in unchanged busy; do
  tree=$bad/fourstate_$copy
  rm -rf $tree
  mkdir -p $tree
  git archive HEAD rtl | tar -x -C $tree
  ln -s "$PWD/tb" $tree/tb
  ln -s "$PWD/designs" $tree/designs
done
sed -i "0,/busy <= 1'b0;/{//d}" $bad/fourstate_busy/rtl/sequencer.sv
$bad/fourstate_unchanged/tb/fourstate_run.sh rtl > $bad/fourstate_unchanged.log 2>&1
$bad/fourstate_busy/tb/fourstate_run.sh rtl > $bad/fourstate_busy.log 2>&1
if ! grep -q "BENCH PASS" $bad/fourstate_unchanged.log; then
  echo "bad input missed: four-state reset, the unchanged RTL does not pass: $(cat $bad/fourstate_unchanged.log)"; failed=1
elif cmp -s $bad/fourstate_unchanged/rtl/sequencer.sv $bad/fourstate_busy/rtl/sequencer.sv; then
  echo "bad input missed: four-state reset, no reset of busy found in rtl/sequencer.sv"; failed=1
elif grep -qE "BENCH FAIL: [0-9]+ errors" $bad/fourstate_busy.log; then
  echo "bad input caught: busy without reset, $(cat $bad/fourstate_busy.log)"
else
  echo "bad input missed: four-state reset, $(cat $bad/fourstate_busy.log)"; failed=1
fi

# Floorplan: one forward-metric SRAM of the placed chip turned R180
rm -f $bad/chip_turned.odb
timeout 600 openroad -no_init -exit -threads 1 scripts/own/bad_floorplan.tcl > $bad/turned.log 2>&1
CHECK_DB=$bad/chip_turned.odb timeout 600 openroad -no_init -exit -threads 2 scripts/check_floorplan.tcl \
  > $bad/floorplan.log 2>&1
if grep -q "^FAIL macros" $bad/floorplan.log; then
  echo "bad input caught: $(grep -A2 '^FAIL macros' $bad/floorplan.log | tr -s ' \n' ' ' | sed 's/ $//')"
else
  echo "bad input missed: floorplan"; failed=1
fi

# Lane pins: the placed lane's abstract with bc_im[0] one Metal3 track
# (0.42 um) north, with no pins, and one that is not there
awk -v track=0.42 '
  $1 == "PIN" && $2 == "bc_im[0]" { pin = 1 }
  pin && $1 == "RECT" { printf "        RECT %s %.3f %s %.3f ;\n", $2, $3 + track, $4, $5 + track; pin = 0; next }
  { print }' build/lane/uruk_lane.lef > $bad/lane_pin_moved.lef
sed '/^  PIN /,/^  END [^ ]/d' build/lane/uruk_lane.lef > $bad/lane_no_pins.lef
rm -f $bad/lane_missing.lef
for copy in pin_moved no_pins missing; do
  python3 scripts/own/lane_pins.py $bad/lane_$copy.lef build/lane/final/uruk_lane.lef > $bad/lane_$copy.log 2>&1
done
if grep -q "^FAIL lane_pins: pin bc_im\[0\] Metal3 RECT" $bad/lane_pin_moved.log \
  && grep -q "^FAIL lane_pins: .* has no pins" $bad/lane_no_pins.log \
  && grep -q "^FAIL lane_pins: .* does not exist" $bad/lane_missing.log; then
  echo "bad input caught: $(cat $bad/lane_pin_moved.log $bad/lane_no_pins.log $bad/lane_missing.log | tr '\n' ' ' | sed 's/ $//')"
else
  echo "bad input missed: lane pins, $(cat $bad/lane_pin_moved.log $bad/lane_no_pins.log $bad/lane_missing.log)"; failed=1
fi
exit $failed

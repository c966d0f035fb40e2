#!/bin/bash
# Release run from a clean checkout: scripts/release_run.sh COMMIT DIR
#
# Clones this repository at COMMIT into DIR/repo with an empty build/ in
# DIR/build, then runs, each logged in DIR:
#   make -j2 signoff           1.0 (both levels) to GDS, both whole sign-offs
#                              with --record, make -k own, then ECO 1 from the
#                              1.0 chip's database with its sign-off (--record)
#                              and own checks
#   signoff run --release      on the lane (as soon as its sign-off has run)
#                              and on the ECO configuration, each with its own --out
#   make handoff handoff-eco1  the hand-off views of both releases
# and compares each level's final database with the hashes in
# runs/release_stage_hashes.txt. The exit status is that of the first
# step that failed; every step runs.
set -u
commit=$1 dir=$2
source_repo=$(git -C "$(dirname "$0")/.." rev-parse --show-toplevel)
mkdir -p "$dir"
dir=$(cd "$dir" && pwd)
[ -e "$dir/repo" ] && { echo "release_run: $dir/repo exists"; exit 2; }
git clone -q "$source_repo" "$dir/repo" && git -C "$dir/repo" checkout -q "$commit" || exit 2
mkdir -p "$dir/build"
ln -s "$dir/build" "$dir/repo/build"
cd "$dir/repo"
status=0
step() {  # step NAME COMMAND...: run, log, keep the first failure
  local name=$1; shift
  local start=$(date +%s)
  "$@" > "$dir/$name.log" 2>&1
  local rc=$?
  echo "$name rc=$rc $(( $(date +%s) - start )) s" | tee -a "$dir/steps.txt"
  [ $rc -ne 0 ] && [ $status -eq 0 ] && status=$rc
  return $rc
}
echo "release_run: $(git rev-parse HEAD) $(git status --porcelain | wc -l) changed files" | tee "$dir/steps.txt"
# The lane's release run starts once its whole sign-off has been written
( while [ ! -f build/signoff/uruk_lane_full/report.json ] || pgrep -f "signoff run signoff/uruk_lane.toml -j 6 --record" > /dev/null; do
    [ -f "$dir/signoff.done" ] && break
    sleep 30
  done
  step lane_release signoff run signoff/uruk_lane.toml -j 6 --release --out build/signoff/uruk_lane_release ) &
lane_release=$!
step signoff make -j2 signoff
touch "$dir/signoff.done"
step eco1_release signoff run signoff/uruk_chip_eco1.toml -j 6 --release --out build/signoff/uruk_chip_eco1_release
wait $lane_release || { [ $status -eq 0 ] && status=1; }
step handoff make handoff handoff-eco1
for level in lane chip; do
  want=$(awk -v f=$level/final.odb '$2 == "final" && $3 == f {print $4}' runs/release_stage_hashes.txt)
  have=$(sha256sum build/$level/final.odb 2>/dev/null | cut -d' ' -f1)
  verdict=$([ -n "$want" ] && [ "$want" = "$have" ] && echo same || echo DIFFERENT)
  echo "$level final.odb $have release 1.0 $want $verdict" | tee -a "$dir/steps.txt"
  [ "$verdict" = same ] || { [ $status -eq 0 ] && status=1; }
done
echo "release_run: exit $status" | tee -a "$dir/steps.txt"
exit $status

#!/bin/bash
# Release run from a clean checkout: scripts/release_run.sh COMMIT DIR
#
# Clones this repository at COMMIT into DIR/repo with an empty build/ in
# DIR/build, then runs, each logged in DIR:
#   make -j3 signoff        1.0 (both levels) to GDS, ECO 1 from the 1.0
#                           chip's database and ECO 2 from the 1.0 lane's and
#                           ECO 1's, each level's whole sign-off with --record
#                           as soon as its layout is built, then every own
#                           check of the three
#   signoff run --release   on the lane and on ECO 2's lane and chip, each
#                           with its own --out, each as soon as that level's
#                           sign-off with --record has run
#   make handoff            the hand-off views of 1.0, ECO 1 and ECO 2
# then writes every stage output's SHA-256 to DIR/stage_hashes.txt and
# compares the final databases of 1.0 and ECO 1 with the release 1.1
# record (runs/release_1_1_stage_hashes.txt). The exit status is that of the
# first step that failed; every step runs.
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
# release_after NAME CONFIG OUT: the --release run of CONFIG once its
# sign-off with --record has written OUT/report.json and ended; none if
# make signoff ends first without it
release_after() {
  local name=$1 config=$2 out=$3
  while [ ! -f "$out/report.json" ] || pgrep -f "signoff run $config -j 6 --record" > /dev/null; do
    if [ -f "$dir/signoff.done" ] && [ ! -f "$out/report.json" ]; then
      echo "$name rc=1 0 s: no sign-off of $config to follow" | tee -a "$dir/steps.txt"
      return 1
    fi
    sleep 30
  done
  step "$name" signoff run "$config" -j 6 --release --out "build/signoff/${name}"
}
echo "release_run: $(git rev-parse HEAD) $(git status --porcelain | wc -l) changed files" | tee "$dir/steps.txt"
release_after uruk_lane_release signoff/uruk_lane.toml build/signoff/uruk_lane_full &
watchers="$!"
release_after uruk_lane_eco2_release signoff/uruk_lane_eco2.toml build/signoff/uruk_lane_eco2_full &
watchers="$watchers $!"
release_after uruk_chip_eco2_release signoff/uruk_chip_eco2.toml build/signoff/uruk_chip_eco2_full &
watchers="$watchers $!"
step signoff make -j3 signoff
touch "$dir/signoff.done"
step handoff make handoff
for watcher in $watchers; do
  wait "$watcher" || { [ $status -eq 0 ] && status=1; }
done
python3 scripts/stage_outputs.py --eco2 build > "$dir/stage_hashes.txt" || { [ $status -eq 0 ] && status=1; }
for file in lane/final.odb chip/final.odb eco1/final.odb lane/final.gds chip/final.gds eco1/final.gds; do
  want=$(awk -v f=$file '$3 == f {print $4}' runs/release_1_1_stage_hashes.txt)
  have=$(sha256sum build/$file 2>/dev/null | cut -d' ' -f1)
  verdict=$([ -n "$want" ] && [ "$want" = "$have" ] && echo same || echo DIFFERENT)
  echo "$file $have release 1.1 $want $verdict" | tee -a "$dir/steps.txt"
  case $file in *.odb) [ "$verdict" = same ] || { [ $status -eq 0 ] && status=1; } ;; esac
done
echo "release_run: exit $status" | tee -a "$dir/steps.txt"
exit $status

#!/bin/bash
# Release run from a clean checkout, in two steps that each fit a session:
#
#   scripts/release_run.sh COMMIT DIR layouts
#       clones this repository at COMMIT into DIR/repo with an empty build/
#       in DIR/build, then make -j2 eco3: the layouts of 1.0, ECO 1, ECO 2
#       and ECO 3 with their formal checks
#   scripts/release_run.sh COMMIT DIR signoff
#       make -j2 signoff (each level's whole sign-off with --record, then
#       every own check of the four), signoff run --release on ECO 3's lane
#       and chip, each as soon as its level's sign-off with --record has
#       run, make handoff, then every stage output's SHA-256 in
#       DIR/stage_hashes.txt, compared with the last release's record
#       (RELEASE_RECORD, runs/release_1_3_stage_hashes.txt)
#
# A step started again, or a later step, reuses DIR/repo and DIR/build:
# make redoes only the stages whose inputs changed in content. A clone at
# another commit is checked out at COMMIT if its tree is clean, and the
# move is logged. REFERENCE_BUILD, if set, names a build folder whose lane
# GDS files strmcmp compares with this run's. A step starts only with
# RELEASE_MIN_FREE_GB (40) free in DIR. The exit status is that of
# the first command that failed; every command of the step runs.
set -u
commit=$1 dir=$2 part=$3
case $part in layouts|signoff) ;; *) echo "release_run: step is layouts or signoff"; exit 2 ;; esac
source_repo=$(git -C "$(dirname "$0")/.." rev-parse --show-toplevel)
mkdir -p "$dir/build"
dir=$(cd "$dir" && pwd)
# Free space first: release 1.3's second step filled the disk that it shares
# with other build folders and lost three sign-offs; a step writes about 25 GB
need=${RELEASE_MIN_FREE_GB:-40}
free=$(df --output=avail -BG "$dir" | tail -n 1 | tr -dc 0-9)
if [ -z "$free" ] || [ "$free" -lt "$need" ]; then
  echo "release_run: ${free:-unknown} GB free in $dir, $need GB needed" | tee -a "$dir/steps.txt"
  exit 2
fi
if [ ! -e "$dir/repo" ]; then
  git clone -q "$source_repo" "$dir/repo" && git -C "$dir/repo" checkout -q "$commit" || exit 2
  ln -s "$dir/build" "$dir/repo/build"
fi
cd "$dir/repo"
git fetch -q "$source_repo" || exit 2
head=$(git rev-parse HEAD)
want=$(git rev-parse "$commit^{commit}") || exit 2
if [ "$head" != "$want" ]; then
  [ -z "$(git status --porcelain --untracked-files=no)" ] || { echo "release_run: $dir/repo has changes"; exit 2; }
  git checkout -q "$want" || exit 2
  echo "release_run: clone moved from $head to $want" | tee -a "$dir/steps.txt"
fi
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
echo "release_run: $part at $(git rev-parse HEAD), $(git status --porcelain | wc -l) changed files, $(date -u)" \
  | tee -a "$dir/steps.txt"

if [ "$part" = layouts ]; then
  step layouts make -j2 eco3
  echo "release_run: exit $status" | tee -a "$dir/steps.txt"
  exit $status
fi

# release_after NAME CONFIG OUT: the --release run of CONFIG once its
# sign-off with --record has written OUT/report.json and ended; none if
# make signoff ends first without it
rm -f "$dir/signoff.done"
release_after() {
  local name=$1 config=$2 out=$3
  rm -f "$out/report.json"
  while [ ! -f "$out/report.json" ] || pgrep -f "signoff run $config -j 6 --record" > /dev/null; do
    if [ -f "$dir/signoff.done" ] && [ ! -f "$out/report.json" ]; then
      echo "$name rc=1 0 s: no sign-off of $config to follow" | tee -a "$dir/steps.txt"
      return 1
    fi
    sleep 30
  done
  step "$name" signoff run "$config" -j 6 --release --out "build/signoff/${name}"
}
release_after uruk_lane_eco3_release signoff/uruk_lane_eco3.toml build/signoff/uruk_lane_eco3_full &
watchers="$!"
release_after uruk_chip_eco3_release signoff/uruk_chip_eco3.toml build/signoff/uruk_chip_eco3_full &
watchers="$watchers $!"
# Two jobs, not three: with every layout built by the first step, make -j3
# started three chip sign-offs at once, and beside the lane's --release run
# the kernel's OOM killer ended one of them (48 GB, release 1.3's run)
step signoff make -j2 signoff
touch "$dir/signoff.done"
step handoff make handoff
for watcher in $watchers; do
  wait "$watcher" || { [ $status -eq 0 ] && status=1; }
done

# Earlier releases as release 1.2's record defines equality: final
# databases equal, a lane GDS equal as a layout, SPEF files but for their
# date and synth.v but for its source paths
python3 scripts/stage_outputs.py --eco3 build > "$dir/stage_hashes.txt" || { [ $status -eq 0 ] && status=1; }
record=${RELEASE_RECORD:-runs/release_1_3_stage_hashes.txt}
: > "$dir/record_compare.txt"
while IFS=$'\t' read -r level stage file want; do
  case $level in ''|'#'*|level) continue ;; esac
  have=$(awk -F'\t' -v f="$file" '$3 == f {print $4}' "$dir/stage_hashes.txt")
  verdict=$([ "$want" = "$have" ] && echo same || echo DIFFERENT)
  case $file in *final.odb) [ "$verdict" = same ] || { [ $status -eq 0 ] && status=1; } ;; esac
  if [ "$verdict" = DIFFERENT ] && [ -n "${REFERENCE_BUILD:-}" ]; then
    case $file in
      */final.gds)
        strmcmp "build/$file" "$REFERENCE_BUILD/$file" > /dev/null 2>&1 \
          && verdict="DIFFERENT, equal as a layout (strmcmp)" || verdict="DIFFERENT, not equal as a layout" ;;
      *.spef)
        cmp -s <(grep -v '^\*DATE' "build/$file") <(grep -v '^\*DATE' "$REFERENCE_BUILD/$file") \
          && verdict="DIFFERENT, equal but for *DATE" ;;
      *synth.v)
        cmp -s <(sed 's/src = "[^"]*"//' "build/$file") <(sed 's/src = "[^"]*"//' "$REFERENCE_BUILD/$file") \
          && verdict="DIFFERENT, equal but for source paths" ;;
    esac
  fi
  echo "$file $record $want, $verdict" >> "$dir/record_compare.txt"
done < "$record"
grep -c ', same' "$dir/record_compare.txt" | sed "s|^|release_run: same as $record: |" | tee -a "$dir/steps.txt"
grep 'final.odb' "$dir/record_compare.txt" | tee -a "$dir/steps.txt"
echo "release_run: exit $status" | tee -a "$dir/steps.txt"
exit $status

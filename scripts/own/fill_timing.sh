#!/usr/bin/env bash
# Flat timing of the chip with the GDS's metal fill in its parasitics, against the same extraction without fill
set -uo pipefail
cd "$(dirname "$0")/../.."

gds=${OWN_FILL_GDS:-build/chip/final.gds}
chip_db=${OWN_CHIP_DB:-build/chip/final.odb}
lane_db=${OWN_LANE_DB:-build/lane/final.odb}
out=${OWN_FILL_OUT:-build/own/fill}
modes=${OWN_FILL_MODES:-func scan}
jobs=${OWN_FILL_JOBS:-3}

stop() {
  echo "FAIL fill_timing: $*"
  exit 1
}

[ -n "${PYTHON_EXE:-}" ] || stop "PYTHON_EXE names no Python with the klayout module"
for path in $gds $chip_db $lane_db; do
  [ -f $path ] || stop "$path does not exist"
done
[ $gds -nt $chip_db ] || stop "$gds is older than $chip_db, so it holds another layout"
rm -rf $out/shapes $out/bare $out/filled
rm -f $out/*.odb $out/*.spef $out/*.log $out/*.log.status $out/fill_timing.tsv
mkdir -p $out/shapes $out/bare $out/filled

# Jobs run in the background, at most $jobs at a time, each on one thread.
# Each leaves its exit status beside its log.
launch() {
  local log=$1
  shift
  while [ $(jobs -rp | wc -l) -ge $jobs ]; do
    wait -n
  done
  ( "$@" > $log 2>&1; echo $? > $log.status ) &
}

finish() {
  wait
  local log
  for log in "$@"; do
    if [ "$(cat $log.status 2>/dev/null)" != 0 ]; then
      stop "$log ended with status $(cat $log.status 2>/dev/null || echo none): $(grep -m1 -E '^(Error|fill|Traceback)' $log)"
    fi
  done
}

started=$SECONDS
step() {
  echo "fill_timing: $1 at $((SECONDS - started)) s"
}

# Fill squares of the GDS
step "reading the fill of $gds"
$PYTHON_EXE scripts/own/fill_shapes.py $gds $out/shapes > $out/shapes.log 2>&1 || stop "$(tail -n 1 $out/shapes.log)"
grep "^FILL_SHAPES" $out/shapes.log

# Fill into copies of the chip and lane databases
step "inserting the fill"
insert() {
  OWN_FILL_SOURCE=$1 OWN_FILL_SHAPES=$2 OWN_FILL_TARGET=$3 timeout 1800 \
    openroad -no_init -exit -threads 1 scripts/own/fill_insert.tcl
}
launch $out/insert_chip.log insert $chip_db $out/shapes/chip.fill $out/chip_filled.odb
for shapes in $out/shapes/lane_*.fill; do
  lane=$(basename $shapes .fill)
  launch $out/insert_$lane.log insert $lane_db $shapes $out/${lane}_filled.odb
done
finish $out/insert_*.log
read_from_gds=$(awk '/^FILL_SHAPES Metal/ {
  print "chip", $2, $3
  for (i = 4; i <= NF; i++) { split($i, pair, "="); if (pair[2] > 0) print pair[1], $2, pair[2] }
}' $out/shapes.log | sort)
inserted=$(for log in $out/insert_*.log; do
  awk -v name=$(basename $log .log | sed 's/^insert_//') '/^FILL_INSERTED/ { print name, $2, $5 }' $log
done | sort)
[ "$read_from_gds" = "$inserted" ] || stop "the fill squares in the databases differ from those of $gds: $(diff <(echo "$read_from_gds") <(echo "$inserted") | tr '\n' ' ')"

# Extraction, each in a session of its own, since the extractor reorders
# the wires of the database that it reads
step "extracting"
extract() {
  OWN_EXTRACT_DB=$1 OWN_EXTRACT_SPEF=$2 OWN_FILL_EXPECTED=$3 timeout 3600 \
    openroad -no_init -exit -threads 1 scripts/own/fill_extract.tcl
}
counts() {
  awk '/^FILL_INSERTED/ { printf "%s %s ", $2, $3 }' $1
}
lanes=$(awk '/^FILL_LANE/ { print $2, $3 }' $out/insert_chip.log)
[ $(echo "$lanes" | grep -c .) -eq $(ls $out/shapes/lane_*.fill | wc -l) ] \
  || stop "the lanes of $chip_db and $gds differ: $(echo $lanes)"
while read -r position instance; do
  [ -f $out/shapes/lane_$position.fill ] || stop "the lane $instance of $chip_db has no outline in $gds"
done <<< "$lanes"
launch $out/extract_chip_filled.log extract $out/chip_filled.odb $out/filled/uruk_chip.spef "$(counts $out/insert_chip.log)"
launch $out/extract_chip_bare.log extract $chip_db $out/bare/uruk_chip.spef ""
launch $out/extract_lane_bare.log extract $lane_db $out/lane_bare.spef ""
while read -r position instance; do
  launch $out/extract_$instance.log extract $out/lane_${position}_filled.odb $out/filled/uruk_lane_$instance.spef \
    "$(counts $out/insert_lane_$position.log)"
  ln -s ../lane_bare.spef $out/bare/uruk_lane_$instance.spef
done <<< "$lanes"
finish $out/extract_*.log
grep -h "^FILL_EXTRACTED" $out/extract_chip_filled.log

# Flat timing of both, in each mode at the slow and fast corners
step "timing"
sessions=""
for variant in bare filled; do
  for mode in $modes; do
    for corner in slow fast; do
      launch $out/$variant/${mode}_$corner.log env OWN_LEVEL=${OWN_CHIP_NAME:-uruk_chip} OWN_MODE=$mode OWN_CORNER=$corner \
        OWN_PARASITICS=$out/$variant timeout 1800 sta -no_init -no_splash -threads 1 -exit scripts/own/fill_timing.tcl
    done
  done
done
for mode in $modes; do
  sessions="$sessions ${mode}_slow ${mode}_fast"
done
finish $out/bare/*.log $out/filled/*.log
grep -h "^FILL_WORST" $out/bare/*.log | sed 's/^/without fill: /'
grep -h "^FILL_WORST" $out/filled/*.log | sed 's/^/with fill: /'

step "comparing"
echo "NOTE fill_timing: the fill is tied to ground, which bounds the capacitance that the floating fill adds to each net"
$PYTHON_EXE scripts/own/fill_compare.py $out/bare $out/filled $sessions || stop "the comparison did not run"
step "done"

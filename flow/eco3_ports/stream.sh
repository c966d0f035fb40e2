#!/usr/bin/env bash
# GDS of ECO 3's chip with its ports on Metal5: ECO 3's own stream script
# (flow/eco3/chip_stream.sh: KLayout from the DEF, seal ring, critical nets,
# fill) run unchanged in a work folder whose build/eco3/chip holds this
# stage's DEF, database and extraction, and whose build/eco3/lane is the ECO
# 3 lane. The GDS lands in PORTS_OUT/final.gds.
set -euo pipefail

out=${PORTS_OUT:?}
root=$(pwd)
work=$root/$out/stream_work
rm -rf "$work"
mkdir -p "$work/build/eco3/chip/final" "$work/build/eco3/chip/logs"
ln -s "$root/flow" "$work/flow"
ln -s "$root/build/eco3/lane" "$work/build/eco3/lane"
# The DEF is copied, not linked: the technology file gives the LEF paths
# relative to the DEF's real folder, and through a link KLayout misses the
# lane's LEF and places the mirrored lane 850 um off (lvs: "g_lane[0].u_lane
# is not at (801.80, 1890.00) in the GDS").
cp "$root/$out/final.def" "$work/build/eco3/chip/final.def"
ln -s "$root/$out/final.odb" "$work/build/eco3/chip/final.odb"
ln -s "$root/$out/final/uruk_chip.spef" "$work/build/eco3/chip/final/uruk_chip.spef"
(cd "$work" && bash flow/eco3/chip_stream.sh) 2>&1 | tee "$work/stream.out"
if grep -q "Macro not found in LEF" "$work/stream.out"; then
  echo "stream.sh: KLayout missed a macro's LEF"; exit 1
fi
cp "$work"/build/eco3/chip/logs/critical_*.log "$root/$out/logs/"
cp "$work"/build/eco3/chip/final/critical_*.txt "$root/$out/final/"
mv "$work/build/eco3/chip/final.gds" "$root/$out/final.gds.tmp"
rm -rf "$work"
mv "$root/$out/final.gds.tmp" "$root/$out/final.gds"

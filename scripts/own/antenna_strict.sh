#!/usr/bin/env bash
# The kit's antenna deck made stricter as the kit's notes for this flow give it
# (a gate counts as protected only by a diode on its own net, at the layer
# that joins it), run on a GDS: antenna_strict.sh GDS TOPCELL OUT
set -euo pipefail
gds=$1
top=$2
out=$3
test -s "$gds" || { echo "antenna_strict: no GDS $gds"; exit 1; }
mkdir -p "$out"
# The deck takes a relative report path from the GDS's folder
gds=$(realpath "$gds")
out=$(realpath "$out")
D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -s "$D/antenna.drc" || { echo "antenna_strict: no kit deck $D/antenna.drc"; exit 1; }
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > "$out/strict.drc"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/strict.lyrdb" -rd threads=4 \
  > "$out/klayout.log" 2>&1 || { tail -n 20 "$out/klayout.log"; echo "antenna_strict: KLayout failed"; exit 1; }
test -s "$out/strict.lyrdb" || { echo "antenna_strict: no report"; exit 1; }
items=$(grep -c "<item>" "$out/strict.lyrdb" || true)
echo "antenna_strict: $items items marked in $gds (report $out/strict.lyrdb)"

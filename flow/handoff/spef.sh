#!/usr/bin/env bash
# A corner's SPEF from the level's one extraction: SOURCE OUTPUT CAPACITANCE_SCALE
set -euo pipefail
source=$1
output=$2
scale=$3

# The kit's extraction rules hold one nominal set. Sign-off times the slow
# corner with that extraction's capacitance 1.12 times and the fast one 0.88
# times, by its capacitance unit, and the hand-off does the same.
if [ "$(grep -c '^\*C_UNIT 1 PF$' "$source")" != 1 ]; then
  echo "spef: $source has no single '*C_UNIT 1 PF' line" >&2
  exit 1
fi
mkdir -p "$(dirname "$output")"
sed "s/^\*C_UNIT 1 PF$/*C_UNIT $scale PF/" "$source" > "$output.part"
mv "$output.part" "$output"

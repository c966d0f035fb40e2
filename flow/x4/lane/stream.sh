#!/usr/bin/env bash
# Lane GDS from the final DEF, the kit's cell and SRAM layouts merged in by KLayout
set -euo pipefail

definition=build/x4/lane/final.def
output=build/x4/lane/final.gds
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
bank=RM_IHPSG13_1P_256x64_c2_bm_bist

# KLayout reads the LEF paths of a .lyt relative to the DEF's folder, and a
# DEF streamed with paths that miss loses its vias with a warning only, so
# the technology file is made for that folder.
technology=build/x4/lane/final/klayout.lyt
mkdir -p build/x4/lane/final
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/sg13g2.lyt \
  --output $technology \
  --lef-files $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram/lef/$bank.lef \
  --reference-dir $(dirname $definition) \
  --map-files $platform/sg13g2.map

# The SRAM's layout holds empty placeholder cells of its bit kit.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz \
  -rd design_name=uruk_lane_x4 \
  -rd in_def=$definition \
  -rd in_files="$platform/gds/sg13g2_stdcell.gds $sram/gds/$bank.gds" \
  -rd seal_file= \
  -rd out_file=$output \
  -rd tech_file=$technology \
  -rd layer_map= \
  -r $FLOW_HOME/util/def2stream.py

#!/usr/bin/env bash
# Chip GDS from the final DEF, with the lane's, the kit's cell, SRAM, pad and bond-pad layouts merged in by KLayout
set -euo pipefail

definition=build/x4/chip/final.def
unsealed=build/x4/chip/final/uruk_chip_x4_unsealed.gds
output=build/x4/chip/final.gds
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io
lane=build/x4/lane
banks="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"

# KLayout reads the LEF paths of a .lyt relative to the DEF's folder, and a
# DEF streamed with paths that miss loses its vias with a warning only, so
# the technology file is made for that folder.
technology=build/x4/chip/final/klayout.lyt
mkdir -p build/x4/chip/final
lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef"
lefs="$lefs $platform/lef/bondpad_70x70.lef $lane/final/uruk_lane_x4.lef"
gds="$platform/gds/sg13g2_stdcell.gds $io/gds/sg13g2_io.gds $platform/gds/bondpad_70x70.gds $lane/final.gds"
for bank in $banks; do
  lefs="$lefs $sram/lef/$bank.lef"
  gds="$gds $sram/gds/$bank.gds"
done
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/sg13g2.lyt \
  --output $technology \
  --lef-files $lefs \
  --reference-dir $(dirname $definition) \
  --map-files $platform/sg13g2.map

# The SRAMs' layouts hold empty placeholder cells of their bit kit.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz \
  -rd design_name=uruk_chip_x4 \
  -rd in_def=$definition \
  -rd in_files="$gds" \
  -rd seal_file= \
  -rd out_file=$unsealed \
  -rd tech_file=$technology \
  -rd layer_map= \
  -r $FLOW_HOME/util/def2stream.py

# Seal ring
# The kit's generator draws the ring 25 to 36 um inside the die edge, clear
# of the bond pads 70 um in. It goes flat into the top cell, so that the GDS
# keeps the database's cells.
kit_scripts=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts
ring=build/x4/chip/final/seal_ring.gds
read width height <<< "$(awk '/^DIEAREA/ { printf "%.3f %.3f", $7 / 1000, $8 / 1000 }' $definition)"
PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
  -rd width=$width -rd height=$height -rd output=$ring -r $kit_scripts/sealring.py
sealed=build/x4/chip/final/uruk_chip_x4_sealed.gds
$PYTHON_EXE flow/x4/chip/seal_ring.py $unsealed $ring $sealed

# Nets that set the timing, in both modes, from the final database and its
# extraction
sessions=""
for mode in func scan; do
  rm -f build/x4/chip/final/critical_$mode.txt
  LANE_VIEWS=$lane/final CHIP_CRITICAL_MODE=$mode CHIP_CRITICAL_SHAPES=build/x4/chip/final/critical_$mode.txt \
    openroad -no_init -exit -threads 1 flow/x4/chip/critical_nets.tcl > build/x4/chip/logs/critical_$mode.log 2>&1 &
  sessions="$sessions $!:$mode"
done
for session in $sessions; do
  mode=${session#*:}
  wait ${session%:*} || { tail -n 20 build/x4/chip/logs/critical_$mode.log; exit 1; }
  grep "^critical nets:" build/x4/chip/logs/critical_$mode.log
done

# Fill
# The kit's metal filler took a quarter of an hour on the lane alone, so
# our own fills Metal1 to Metal5, Activ and GatPoly inside the seal ring,
# clear of those nets' wires.
$PYTHON_EXE flow/x4/chip/fill.py --critical build/x4/chip/final/critical_func.txt \
  --critical build/x4/chip/final/critical_scan.txt $sealed $output

# ECO 3 lane's LEF abstract for the top, as the 1.0 lane's

source flow/common/views.tcl

read_db build/eco3/lane/final.odb

# Pins, the TopMetal1 supply straps as pins, and obstructions over every
# layer that the lane uses, bloated to the whole block.
write_abstract_lef -bloat_occupied_layers build/eco3/lane/final/uruk_lane.lef

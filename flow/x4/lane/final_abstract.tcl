# Routed lane's LEF abstract for the top

source flow/common/views.tcl

read_db build/x4/lane/final.odb

# Pins, the TopMetal1 supply straps as pins, and obstructions over every
# layer that the lane uses, bloated to the whole block.
write_abstract_lef -bloat_occupied_layers build/x4/lane/final/uruk_lane_x4.lef

source flow/common.tcl
load_checkpoint $build_dir/2_floorplan.odb
read_constraints func
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
# Pads are fixed and macros firm. Timing-driven placement stops in an OpenSTA assertion
# (requiredsSave, from the resizer's rebuffering) on this design, so the placement is by wire length.
global_placement -density $place_density -pad_left 1 -pad_right 1

write_checkpoint 3_1_global_place

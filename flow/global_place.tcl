source flow/common.tcl
load_checkpoint $build_dir/2_floorplan.odb
read_constraints func
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
# Pads are fixed and macros firm. Timing-driven placement stops in an OpenSTA assertion
# (requiredsSave, from the resizer's rebuffering) on this design, so the placement is by wire length.
# Routability mode spreads the logic where its wires would crowd the spine beside the middle
# macro pairs, the only north-south route across the macro rows.
global_placement -density $place_density -pad_left 1 -pad_right 1 -routability_driven

write_checkpoint 3_1_global_place

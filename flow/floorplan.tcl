source flow/common.tcl

read_views
read_verilog $build_dir/synth.v
link_design $design
set_estimates
set block [ord::get_db_block]

# ABC BUFFERS
remove_buffers

# OUTLINE
# The core holds the macros and the cells at the starting utilization, with every flop counted
# as its scan flop. The pad ring sets the least die, and the larger of the two wins.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    if {[string match sg13g2_dfrbp* [$master getName]]} {
      set area $scan_flop_area
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
set ring_inset [expr {$bondpad_size + $sealring_offset + $pad_length + $core_margin}]
set core_from_area [expr {sqrt(($cell_area + $macro_area) / $target_utilization)}]
set pads_per_side 31
set die_from_pads [expr {2 * ($bondpad_size + $sealring_offset + $pad_length) + $pads_per_side * $pad_width + 120.0}]
set die_side [expr {ceil(max($core_from_area + 2 * $ring_inset, $die_from_pads))}]
if {[info exists ::env(DIE_SIDE)]} {
  set die_side $::env(DIE_SIDE)
}
set core_side [expr {$die_side - 2 * $ring_inset}]
puts [format "OUTLINE cells %.0f um2, macros %.0f um2, core at %.0f%% %.1f um, die from pads %.1f um, die %.1f um" \
  $cell_area $macro_area [expr {100 * $target_utilization}] $core_from_area $die_from_pads $die_side]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $ring_inset $ring_inset [expr {$die_side - $ring_inset}] [expr {$die_side - $ring_inset}]]

# TRACKS
# Metal1 to Metal5 on the cells' own grid, which the kit's default tracks miss.
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PADS AND MACROS
source flow/pinout.tcl
source flow/macros.tcl

# ROUTING LAYERS
set_routing_layers -signal $min_route_layer-$max_route_layer

write_checkpoint 2_1_floorplan

source flow/common.tcl
load_checkpoint $build_dir/4_cts.odb
set_dont_use $dont_use_cells

# LAYERS
# Metal2 and Metal3 carry the pin access under the cells, so the router is kept off most of
# their tracks, which shortens detailed routing.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# SPINE
# The spine: from the west column's east edge to the east column's west edge, over the core's
# height, since its traffic continues to the pads on the north and south.
set west_edge {}
set east_edge {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  set lx [ord::dbu_to_microns [$box xMin]]
  set ux [ord::dbu_to_microns [$box xMax]]
  if {[string match *_buf0_* [$inst getName]]} {
    lappend west_edge $ux
  } else {
    lappend east_edge $lx
  }
}
if {[llength $west_edge] != 5 || [llength $east_edge] != 5} {
  error "expected five SRAMs in each column, found [llength $west_edge] and [llength $east_edge]"
}
set spine_west [tcl::mathfunc::max {*}$west_edge]
set spine_east [tcl::mathfunc::min {*}$east_edge]
set core [[ord::get_db_block] getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]

# A region's adjustment scales the layer's adjusted capacity again, so each layer gets the
# spine's adjustment everywhere, and the rest of the core is brought back to the layer's own.
# Regions that reach the die's edge gave the router more capacity than the layer has tracks.
set outside [list \
  [list $core_west $core_south $spine_west $core_north] \
  [list $spine_east $core_south $core_east $core_north]]
foreach {layer adjustment} $layer_adjustments {
  set spine_adjustment $adjustment
  if {[dict exists $spine_adjustments $layer]} {
    set spine_adjustment [dict get $spine_adjustments $layer]
  }
  set_global_routing_layer_adjustment $layer $spine_adjustment
  if {$spine_adjustment != $adjustment} {
    set rest [expr {1.0 - (1.0 - $adjustment) / (1.0 - $spine_adjustment)}]
    foreach region $outside {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $rest
    }
  }
}
puts "SPINE $spine_west to $spine_east adjustments $spine_adjustments"

# CLOCK NET RULES
# The tree builder gives the clock nets double spacing. Around the SRAM channels the router then
# drops that rule one net at a time, with ten rip-up passes each, so the rule is taken off here.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# TIE CELLS
# Synthesis leaves one tie cell for each constant value. The tie-high net reached 640 SRAM
# pins across the die (9.8 ns of slew), so every load gets a tie cell of its own.
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]

# ELECTRICAL MARGIN
# Routes around the macro rows come out longer than the placement estimate, and the first full
# pass had 1,931 slew misses after routing. Repair on the global routes reroutes the grid for
# every repeater (over ten minutes without an end), so the nets get a 20% margin here instead.
set ::clock_tree_built 1
read_constraints func
skip_forwarded_hold
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_electrical -slew_margin 20 -cap_margin 20
set_placement_padding -global -left 1 -right 1
detailed_placement

# GLOBAL ROUTE
# Without timing-driven weights, which would make the router ask the timer for every net.
global_route -allow_congestion -critical_nets_percentage 0 -congestion_iterations $grt_iterations \
  -congestion_report_file $build_dir/5_1_congestion.rpt -verbose

# ANTENNAS
# Without -allow_congestion each repaired net's reroute rips up its neighbours around every
# overflow, which had not ended after 30 minutes.
if {$antenna_iterations > 0} {
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin 30 -allow_congestion
}
check_antennas -report_file $build_dir/5_1_antenna.rpt

# FILL CELLS
# Placed ahead of detailed routing, so the router sees them. No decap cells, which break
# Metal1 spacing.
filler_placement $fill_cells
global_connect

# REPORTS
estimate_parasitics -global_routing
report_stage

write_checkpoint 5_1_grt

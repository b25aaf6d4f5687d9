source flow/common.tcl
load_checkpoint $build_dir/4_cts.odb
set_dont_use $dont_use_cells

# LAYERS AND SPINE
set_route_adjustments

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
# Routes around the macro rows come out longer than the placement estimate, so the nets get a
# 20% margin before routing. That leaves less for the repair on the global routes below.
set ::clock_tree_built 1
read_constraints func
skip_forwarded_hold
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_electrical -slew_margin 20 -cap_margin 20
place_guard_diodes
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters $antenna_diode -left 0 -right 0
detailed_placement

# GLOBAL ROUTE
# Without timing-driven weights, which would make the router ask the timer for every net. The
# later sessions of this stage and the detailed route keep these routes and reroute only what
# changes, so that the detailed router follows the routes that the repairs were made on.
global_route -allow_congestion -critical_nets_percentage 0 -congestion_iterations $grt_iterations \
  -congestion_report_file $build_dir/5_1_congestion.rpt -verbose
print_overflow ROUTED $build_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
print_mode_slack ROUTED func

# ELECTRICAL REPAIR ON GLOBAL ROUTES
# The resizer reroutes each net that it changes, and the detailed placer's moves are rerouted
# together.
repair_electrical
begin_reroute
place_guard_diodes
detailed_placement
end_reroute $build_dir/5_1_congestion.rpt
print_overflow ELECTRICAL $build_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
print_mode_slack ELECTRICAL func

# TIMING REPAIR ON GLOBAL ROUTES
free_scan_enable
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
begin_reroute
place_guard_diodes
detailed_placement
end_reroute $build_dir/5_1_congestion.rpt
print_overflow REPAIRED $build_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
print_mode_slack REPAIRED func

# REPORTS
report_stage
check_placement -verbose

write_checkpoint 5_1_1_grt

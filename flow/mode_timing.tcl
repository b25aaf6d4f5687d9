source flow/common.tcl
set mode $::env(TIMING_MODE)
load_checkpoint $build_dir/$::env(TIMING_FROM).odb
set_dont_use $dont_use_cells

# CONSTRAINTS
# A session reads one mode, because the SDC only adds to what an earlier read left. Outside
# shift, scan_en is freed as in the func repair, so the scan data pins get hold repair under
# that mode's clocks as well. Capture has no forwarded clocks.
set ::clock_tree_built 1
read_constraints $mode
if {$mode in {func mbist}} {
  skip_forwarded_hold
}
if {$mode ne "shift"} {
  free_scan_enable
}
set_propagated_clock [all_clocks]

# PARASITICS
# Global routes by default. TIMING_SPEF names the extracted parasitics of a routed database.
if {[info exists ::env(TIMING_SPEF)]} {
  read_extracted $::env(TIMING_SPEF)
  print_mode_slack EXTRACTED $mode
  report_electrical
} else {
  set_route_adjustments
  estimate_parasitics -global_routing
  print_mode_slack ENTRY $mode
}

# REPAIR ON GLOBAL ROUTES
# The routes come from the database, and only the nets that the repair changes are rerouted.
# The router has no overflow count for routes that it has not made itself, so the stage's
# overflow is the func session's.
if {[info exists ::env(TIMING_TO)]} {
  # Setup of the BIST ports is timed only in mbist, where the select registers choose them.
  if {$mode eq "mbist"} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes
  }

  # Shift and capture leave the tester's inputs out, for the reason given at tester_inputs.
  if {$mode in {shift capture}} {
    set_false_path -hold -from [tester_inputs]
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
  if {$mode in {shift capture}} {
    unset_path_exceptions -hold -from [tester_inputs]
  }
  begin_reroute
  place_guard_diodes
  detailed_placement
  end_reroute $build_dir/5_1_congestion.rpt
  estimate_parasitics -global_routing
  print_mode_slack REPAIRED $mode
  check_placement -verbose
  write_checkpoint $::env(TIMING_TO)
}

# REPORTS
report_checks -path_delay max -corner slow -group_path_count 3
report_checks -path_delay min -corner fast -group_path_count 3
report_checks -path_delay min -corner slow -group_path_count 3

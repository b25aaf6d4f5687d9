source flow/settings.tcl
set_thread_count $threads

# VIEWS
proc read_views {} {
  global tech_lef lefs libs
  read_lef $tech_lef
  foreach lef $lefs {
    read_lef $lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# PARASITIC ESTIMATES
# Sign-off extracts the kit's OpenRCX pattern rules, which are nominal, and scales their
# capacitance by 1.12 at the slow corner (max RC) and by 0.88 at the fast corner (min RC), and
# reads the typical corner as nominal.
# Resistance stays nominal, and each cut has the technology LEF's 20 ohm, which the global-route
# estimates also take, since no via is set here. The layer values below are nominal. Resistance
# is the rules' own 0.44 ohm/um of wire (0.69 on Metal1). Capacitance was fitted by
# scripts/fit_layer_rc.py to the extraction of the first routed database of the 4-lane freeze
# (19,309 nets of 100 um and more). The kit platform's own correlation, used before, has less
# than half of this on Metal5 and up to 5.8 times the resistance, and on that database it put
# the longest nets (over 200 fF) 24% light in capacitance and 50% heavy in resistance. Metal1
# carries no routes and keeps the platform's tiny positive capacitance. The placement estimates
# are the platform's, whose resistance includes the vias. Values are set for each corner,
# because set_layer_rc without -corner also rewrites the layers in the database.
set rc_nominal {
  Metal1 6.875e-04 1e-10
  Metal2 4.40e-04 1.702e-04
  Metal3 4.40e-04 1.541e-04
  Metal4 4.40e-04 1.789e-04
  Metal5 4.40e-04 1.858e-04
}
set rc_signal {2.07259e-03 1.73072e-04}
set rc_clock {2.48603e-03 1.44812e-04}
set rc_corner_scale {slow 1.12 typ 1.0 fast 0.88}
set rcx_rules $platform/IHP_rcx_patterns.rules

proc set_estimates {} {
  global rc_nominal rc_signal rc_clock rc_corner_scale
  foreach corner [get_scenes *] {
    set scale [dict get $rc_corner_scale $corner]
    foreach {layer resistance capacitance} $rc_nominal {
      if {$layer ne "Metal1"} {
        set capacitance [expr {$capacitance * $scale}]
      }
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {type values} [list -signal $rc_signal -clock $rc_clock] {
      lassign $values resistance capacitance
      set_wire_rc -corner $corner $type -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}

# The extracted SPEF of a routed database, scaled for each corner as above.
proc read_extracted {stem} {
  global build_dir
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$stem.$corner.spef
  }
}

proc load_checkpoint {odb} {
  read_views
  read_db $odb
  set_estimates
}

proc read_constraints {mode} {
  global sdc_file
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc_file
}

proc write_checkpoint {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "CHECKPOINT $build_dir/$name.odb"
}

# The SDC holds scan_en and test_mode by case analysis, which hides their nets from electrical
# repair. Electrical repair runs with both free (and the SRAM select registers, below), and
# timing repair with the SDC's own case analysis, except that scan_en stays free so that the
# scan paths get hold repair. Its own setup paths are not timed here, because it is static in
# func and mbist and shifts at 20 MHz.
# Nets are split at 1 mm, because global routes around the macro rows came out far longer
# than the placement estimate (a nand4_1 at 6.4 ns, a reset buffer at 2.9 ns).
proc repair_electrical {args} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  free_select_registers
  repair_design -max_wire_length 1000 {*}$args
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  hold_select_registers
}

# The SRAM select registers are held by case analysis in func (0) and mbist (1), which hides
# their nets to A_BIST_EN from electrical repair in both modes: the fourth pass and the clean
# run of commit 8ff29d2 left 19 slew misses on them at slow, the worst 2.90 ns at A_BIST_EN.
# Electrical repair runs with them free, and the mode's own value is set again after it.
proc free_select_registers {} {
  unset_case_analysis [select_register_outputs]
}

proc hold_select_registers {} {
  switch $::env(SIGNOFF_MODE) {
    func {set_case_analysis 0 [select_register_outputs]}
    mbist {set_case_analysis 1 [select_register_outputs]}
  }
}

# The mode's own test_mode value, set again after electrical repair has freed it.
proc hold_test_mode {} {
  set value [expr {$::env(SIGNOFF_MODE) in {shift capture} ? 1 : 0}]
  set_case_analysis $value [get_ports test_mode]
}

proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# With several corners in one session, a forwarded clock's latency mixes them, and the fast
# corner's hold check at the 26.5 MHz outputs then sees the slow clock path (5 ns of false
# misses at ld_code). The flow keeps hold repair off those outputs, and sign-off, which loads one
# corner at a time, judges them.
proc skip_forwarded_hold {} {
  set_false_path -hold -to [get_ports {ld_code[*] so_data[*] so_valid wr_ready}]
}

# TESTER INPUTS
# In shift and capture the tester's input budgets count from the clock pin, so every data input misses hold
# by about the clock's insertion delay (2.9 ns at slow). Buffers for that sit on the paths that
# func times against the interface clocks, and cost func setup as much (wb_data to the wobble
# sample registers went to -3.08 ns). Hold repair in shift leaves these inputs to the shift
# constraints, and sign-off judges them. The scan inputs stay in.
proc tester_inputs {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![string match {scan_in*} [get_name $port]] && [get_name $port] ne "clk_core"} {
      lappend inputs $port
    }
  }
  return $inputs
}

# ROUTING RESOURCES
# The router takes layer adjustments from the session and not from the database, so every
# session that routes sets them, incrementally too.
proc set_route_adjustments {} {
  global min_route_layer max_route_layer sram_master layer_adjustments spine_adjustments
  # Metal2 and Metal3 carry the pin access under the cells, so the router is kept off most of
  # their tracks, which shortens detailed routing.
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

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
}

# INCREMENTAL GLOBAL ROUTE
# Nets that change between the two marks are rerouted at the second. Every call sets the
# router's options afresh, so congestion is allowed at each.
proc begin_reroute {} {
  global_route -start_incremental -allow_congestion
}

proc end_reroute {report} {
  global grt_iterations
  file delete $report
  global_route -end_incremental -allow_congestion -congestion_iterations $grt_iterations \
    -congestion_report_file $report
}

# The overflow is summed from the congestion report, which the router writes only when some is
# left.
proc print_overflow {label report} {
  set overflow 0
  if {[file exists $report]} {
    set file [open $report]
    foreach {match value} [regexp -all -inline {overflow:(\d+)} [read $file]] {
      incr overflow $value
    }
    close $file
  }
  puts "OVERFLOW $label $overflow"
}

# ANTENNAS ON ROUTED NETS
# A diode needs free sites, so the fill cells come out for the repair and go back in before the
# router reconnects the changed nets. Jumpers are left out here, as they would reroute wires
# that the detailed router has already finished.
proc repair_routed_antennas {name} {
  global antenna_diode fill_cells routed_antenna_rounds route_threads route_iterations threads build_dir
  set violations [check_antennas -report_file $build_dir/${name}_antenna.rpt]
  for {set round 1} {$violations > 0 && $round <= $routed_antenna_rounds} {incr round} {
    remove_fillers
    repair_antennas $antenna_diode -diode_only -iterations 1
    check_placement -verbose
    filler_placement $fill_cells
    global_connect
    set_thread_count $route_threads
    detailed_route -output_drc $build_dir/${name}_drc.rpt -droute_end_iter $route_iterations -verbose 1
    set_thread_count $threads
    set violations [check_antennas -report_file $build_dir/${name}_antenna.rpt]
    puts "ANTENNA ROUND $round $violations nets"
  }
  return $violations
}

# GUARD DIODES
# The router's antenna check sees neither the wire nor the gates inside an SRAM or a pad, and the
# output driver of a macro or pad protects only from the metal that joins it, which can lie above
# the layers that reach a gate. So every signal input of a macro or pad gets a diode beside its
# pin, and so does every standard-cell input that a macro or pad output drives. A pin outside the
# core (a pad's) is taken at the nearest point of the core. A diode guards a pin when it is on
# the pin's net and its own pin lies within guard_diode_reach of that point. Cells added later
# (buffers on such a net) get theirs in the stage that adds them.
proc guard_point {iterm core} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

# Each pin that needs a guard, as {net x y name}.
proc guard_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isPad]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        lappend pins [list $net {*}[guard_point $iterm $core] [$iterm getName]]
      } elseif {[$iterm isOutputSignal] && ![$iterm isInputSignal]} {
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal] || [$sink isOutputSignal]} continue
          set sink_master [[$sink getInst] getMaster]
          if {![$sink_master isCore] || [$sink_master getType] eq "CORE_ANTENNACELL"} continue
          lappend pins [list $net {*}[guard_point $sink $core] [$sink getName]]
        }
      }
    }
  }
  return $pins
}

# The pins that no diode guards.
proc unguarded_pins {} {
  global antenna_diode guard_diode_reach
  set reach [ord::microns_to_dbu $guard_diode_reach]
  set diodes {}
  set missing {}
  foreach pin [guard_pins] {
    lassign $pin net x y name
    set id [$net getId]
    if {![dict exists $diodes $id]} {
      set points {}
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
          lappend points [lrange [$iterm getAvgXY] 1 2]
        }
      }
      dict set diodes $id $points
    }
    set guarded 0
    foreach point [dict get $diodes $id] {
      lassign $point dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $reach} {
        set guarded 1
        break
      }
    }
    if {!$guarded} {
      lappend missing $pin
    }
  }
  return $missing
}

# A diode for each unguarded pin, centred on its point and left for the detailed placer, which
# the caller runs next. Returns the number added.
proc place_guard_diodes {} {
  global antenna_diode
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $antenna_diode]
  set half_width [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  set core [$block getCoreArea]
  set added 0
  set index 0
  foreach pin [unguarded_pins] {
    lassign $pin net x y
    while {[$block findInst guard_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master guard_diode_$index]
    set left [expr {min(max($x - $half_width, [$core xMin]), [$core xMax] - 2 * $half_width)}]
    set bottom [expr {min(max($y - $half_height, [$core yMin]), [$core yMax] - 2 * $half_height)}]
    $diode setLocation $left $bottom
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr added
  }
  global_connect
  puts "GUARD DIODES $added added"
  return $added
}

# REPORTS
# Slow-corner setup and fast-corner hold of the current parasitics, on one line.
proc print_slack {label} {
  puts [format "$label wns %.3f tns %.3f hold %.3f" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}

# Setup at the slow corner and hold at both corners, for one mode.
proc print_mode_slack {label mode} {
  puts [format "$label $mode wns %.3f tns %.3f hold_slow %.3f hold_fast %.3f" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
}

# Slew and capacitance misses over both corners. The fanout count is left out, because it
# crashed the timer on a routed database with extracted parasitics.
proc report_electrical {} {
  puts [format "ELECTRICAL slew %d capacitance %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

proc report_stage {} {
  report_design_area
  print_slack RESULT
  report_checks -path_delay max -corner slow -group_path_count 3 -format full
  report_checks -path_delay min -corner fast -group_path_count 3
}


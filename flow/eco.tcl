source flow/common.tcl
# The ECO runs five times, each pass on the extraction of the database before it: from
# 5_2_route to 5_3_eco, then to 5_4_eco, 5_5_eco, 5_6_eco and 5_7_eco (ECO_FROM and ECO_TO). The
# third pass repairs in mbist, the fourth in capture, the others in func (ECO_MODE). A pass judges the nets
# that it reroutes on their global routes until the next extraction. On the clean run of commit
# 7b18f9a those routes came out longer once detailed: the first pass had sized to -0.028 ns and
# its extraction read -0.445 ns (u_po_syndrome, lane_last[0] to hold[473]). A second pass on that
# extraction, on a copy of the run's database, changed 5 cells and 12 nets, and its own
# extraction read -0.027 ns, as the pass had estimated. The later passes are there for what the
# earlier passes' reroutes leave; a pass that finds nothing to repair adds or resizes no cell.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_2_route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_3_eco"}]
# The mode whose constraints the pass reads and repairs (ECO_MODE, func unless set).
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
load_checkpoint $build_dir/$eco_from.odb
set_dont_use $dont_use_cells
set_route_adjustments

# EXTRACTED PARASITICS
set ::clock_tree_built 1
read_constraints $eco_mode
if {$eco_mode in {func mbist}} {
  skip_forwarded_hold
}
set_propagated_clock [all_clocks]
read_extracted $eco_from
print_mode_slack EXTRACTED $eco_mode
report_electrical

# ECO START
# Each net's pins and each cell's master are noted, so that the nets which the repairs change
# (new, split, merged or with swapped pins) and the cells they add or resize can be found
# afterwards. Those get global routes of their own, which also serve as their parasitics until
# the next extraction.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $pins
}

remove_fillers
set pins_before [net_pins]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
begin_reroute

# Ahead of sizing: after sizing, repair_design stopped on a net whose global route no longer
# reached its pins (RSZ-0074). Without a wire length limit, so that no long wire is split. An
# earlier ECO that split long wires put about 600 buffers into the routed spine, and the router
# did not clear the Metal4 shorts around them.
unset_case_analysis [get_ports {scan_en test_mode}]
free_select_registers
repair_design
hold_test_mode
hold_select_registers
report_electrical

# SIZING
free_scan_enable
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
print_mode_slack SIZED $eco_mode

# BUFFERS
# Only where sizing left a path short, and for hold.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes $repair_passes -skip_gate_cloning
if {$eco_mode in {shift capture}} {
  set_false_path -hold -from [tester_inputs]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
if {$eco_mode in {shift capture}} {
  unset_path_exceptions -hold -from [tester_inputs]
}
print_mode_slack REPAIRED $eco_mode

# ELECTRICAL MISSES ON ROUTED WIRES
# repair_design plans its buffers on the placement's Steiner trees, so a net whose routed wire is
# longer than that estimate keeps its miss. On release 1.1 that left four A_DOUT pins over the
# kit's 64 fF and one xnor2_1 net over its 2.507 ns slew limit at slow, which repair_design
# reported and did not change. Each net with a slew or capacitance miss at slow gets a buffer
# beside its driver that takes all its loads, so the driver, a macro pin among them, sees a
# short wire. Pad pins that face the board are left out, as in sign-off.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -corner slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "ELECTRICAL unparsed violator line: $line"
    }
  }
  return [lsort -unique $pins]
}

# A buffer beside the driver of a net takes all the net's loads, pad pins included. Its name
# and its output net's start with a letter: the clean run of commit 8ab7020 named them after the
# stage (5_3_eco_electrical_1), and sign-off's netlist reader stopped on the written Verilog,
# which failed gatesim, equiv, rtl, structure, crossings, power and ir.
proc buffer_beside_driver {net name} {
  if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    error "ECO buffer name $name is not a Verilog identifier"
  }
  global electrical_buffer
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "ECO net [$net getName] has no driver"
  }
  set box [$driver getBBox]
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $electrical_buffer] $name]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  if {$buffer eq "NULL" || $output eq "NULL"} {
    error "ECO buffer $name or its net already exists"
  }
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

# The nets are all found before any is changed, so that two pins of one net get one buffer.
set eco_nets [dict create]
foreach pin [electrical_violators] {
  set sta_pin [get_pins $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $sta_pin]]
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
  dict set eco_nets [$net getName] $net
}
set eco_buffers 0
foreach net [dict values $eco_nets] {
  buffer_beside_driver $net eco${eco_to}_electrical_[incr eco_buffers]
}
puts "ELECTRICAL $eco_buffers buffers beside the drivers of nets with a miss on routed wires"

# SETUP MISSES ON LONG WIRES
# On a copy of release 1.1 after two ECO passes, repair_timing left the read path from
# u_buf0_ram3 A_DOUT[4] at -0.027 ns: the sg13g2_nand2_2 beside the macro drove 184 fF of
# routed wire, 618 um to the o21ai_1 ahead of the rdata register, at 0.72 ns and a 0.93 ns slew.
# The kit has no larger nand2, and repair_timing's rebuffering left that net as it was. Each
# logic cell on a path that still misses setup at slow, and that drives more wire than
# $setup_wire_cap, gets a buffer beside it that takes all its loads, as above. A path counts as
# failing below $setup_wire_slack, not below 0: on a copy of commit 3ec4255's run a func pass
# estimated +0.043 ns and read -0.053 ns once routed and extracted, with an o21ai_1 taking
# 1.45 ns to drive its wire on that path (nco_phase[1] to ld_code[10]). Buffers are left
# to sizing and pad cells to the board. The walk along a path ends at its startpoint's output,
# whose function is empty (a macro) or a register's state.
proc long_wires_on_failing_paths {} {
  global setup_wire_cap setup_wire_slack
  set scene [sta::find_scene slow]
  set nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_wire_slack -group_path_count 1000 \
      -endpoint_path_count 1 -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_driver]} continue
      set port [$pin liberty_port]
      if {$port eq "NULL" || $port eq ""} break
      set function [$port function]
      if {$function eq "" || [string match IQ* $function]} break
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_IOPad* [$master getName]]} continue
      set net [$pin net]
      if {[$net wire_capacitance $scene max] > $setup_wire_cap * 1e-15} {
        set db_net [sta::sta_to_db_net $net]
        dict set nets [$db_net getName] $db_net
      }
    }
  }
  return [dict values $nets]
}

set setup_buffers 0
foreach net [long_wires_on_failing_paths] {
  buffer_beside_driver $net eco${eco_to}_setup_[incr setup_buffers]
}
puts "SETUP $setup_buffers buffers beside logic cells that drive long wires on paths under $setup_wire_slack ns"

# PLACEMENT OF CHANGED CELLS
# Every other cell is locked, so that only new and resized cells move.
set changed {}
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
place_guard_diodes
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO [llength $changed] cells added or resized"

# NETS TO REROUTE
set nets [dict create]
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set nets $name [[ord::get_db_block] findNet $name]
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [dict size $nets] nets to reroute"
end_reroute $build_dir/${eco_to}_congestion.rpt

# DETAILED ROUTE
filler_placement $fill_cells
global_connect
set_thread_count $route_threads
detailed_route -output_drc $build_dir/${eco_to}_drc.rpt -droute_end_iter $route_iterations -verbose 1
set_thread_count $threads

# ANTENNAS
set antennas [repair_routed_antennas $eco_to]

# FINAL CHECKS
# A route that ends with violations or antennas stops the flow here.
check_placement -verbose
set drc [detailed_route_num_drvs]
puts "ECO DRC $drc antennas $antennas"
if {$drc > 0 || $antennas > 0} {
  write_db $build_dir/${eco_to}_failed.odb
  puts "FAIL the ECO route ends with $drc violations and $antennas nets over the antenna ratio"
  exit 1
}
write_checkpoint $eco_to

source flow/common.tcl
# An SRAM whose read path still misses setup after the ECO passes gets its clock earlier: the
# clock gate at the head of its branch is moved to an earlier net of the tree above it. The
# sizing passes cannot mend these paths, since the macro's clock-to-output takes 7.7 ns of the
# 9.43 ns period at slow and its data pins reach the read registers through long wires. On the
# release run of commit ca99424 the head of u_buf0_ram0 arrived at 3.32 ns and its read
# registers, behind balance buffers, at 3.21 ns, and the read path read -0.270 ns after the
# fifth pass. A head moved this way makes the macro's inputs and the head's other registers
# earlier by the same amount. The hold repair below and the four modes' timing after the
# extraction cover them.
load_checkpoint $build_dir/5_7_eco.odb
set_dont_use $dont_use_cells
set_route_adjustments

set ::clock_tree_built 1
read_constraints func
skip_forwarded_hold
set_propagated_clock [all_clocks]
read_extracted 5_7_eco
print_mode_slack EXTRACTED func

# The read paths are judged with this much slack to spare, and a head climbs until the tree
# buffers it passes add up to what the worst read path lacks.
set sram_read_margin 0.08

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $pins
}

proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "SRAM CLOCK net [$net getName] has no driver"
  }
  return $driver
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc rise_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# The head is the first clock gate above the macro's clock pin, through buffers only.
proc sram_head {macro} {
  set iterm [[[ord::get_db_block] findInst $macro] findITerm A_CLK]
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      return $inst
    }
    if {![string match *buf* $master]} {
      error "SRAM CLOCK $macro: $master above its clock pin is neither a buffer nor a clock gate"
    }
    set net [[$inst findITerm A] getNet]
  }
}

remove_fillers
set pins_before [net_pins]
# Cells that the stage adds (its buffers, hold buffers, diodes) are the ones the detailed placer
# moves; every cell from before is locked.
set cells_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set cells_before [$inst getName] 1
}
begin_reroute

# HEADS
set moved 0
foreach macro [lsort [lmap cell [get_cells -hierarchical *u_macro] {get_full_name $cell}]] {
  set path [find_timing_paths -corner slow -through [get_pins $macro/A_DOUT*] -sort_by_slack \
    -group_path_count 1]
  if {$path eq ""} {
    error "SRAM CLOCK $macro: no timed read path"
  }
  set slack [get_property $path slack]
  if {$slack >= $sram_read_margin} continue

  set head [sram_head $macro]
  set clock_pin [$head findITerm CLK]
  set start [rise_arrival $clock_pin]
  set need [expr {$sram_read_margin - $slack}]
  set target [$clock_pin getNet]
  set gain 0.0
  while {$gain < $need} {
    set buffer [[driver_of $target] getInst]
    if {![string match *buf* [[$buffer getMaster] getName]]} break
    set target [[$buffer findITerm A] getNet]
    set driver [driver_of $target]
    if {[$driver getInst] eq "NULL" || [$driver getMTerm] eq "NULL"} break
    set gain [expr {$start - [rise_arrival $driver]}]
  }
  if {$target eq [$clock_pin getNet]} {
    error "SRAM CLOCK $macro: no earlier tree net above [$head getName]"
  }
  $clock_pin disconnect
  $clock_pin connect $target
  incr moved
  puts [format "SRAM CLOCK %s read slack %.3f, head %s moved to %s, %.3f ns earlier at its driver" \
    $macro $slack [$head getName] [$target getName] $gain]
}
puts "SRAM CLOCK $moved heads moved"
report_electrical

# HOLD
# The moved heads' registers now launch earlier, at every corner.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
print_mode_slack REPAIRED func

# PLACEMENT OF NEW CELLS
set locked {}
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![dict exists $cells_before [$inst getName]]} {
    lappend changed $inst
  }
}
place_guard_diodes
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO REROUTE
set nets [dict create]
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set nets $name [[ord::get_db_block] findNet $name]
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "SRAM CLOCK [dict size $nets] nets to reroute"
end_reroute $build_dir/5_8_sram_clock_congestion.rpt

# DETAILED ROUTE
filler_placement $fill_cells
global_connect
set_thread_count $route_threads
detailed_route -output_drc $build_dir/5_8_sram_clock_drc.rpt -droute_end_iter $route_iterations -verbose 1
set_thread_count $threads
set antennas [repair_routed_antennas 5_8_sram_clock]

check_placement -verbose
set drc [detailed_route_num_drvs]
puts "SRAM CLOCK DRC $drc antennas $antennas"
if {$drc > 0 || $antennas > 0} {
  write_db $build_dir/5_8_sram_clock_failed.odb
  puts "FAIL the SRAM clock route ends with $drc violations and $antennas nets over the antenna ratio"
  exit 1
}
write_checkpoint 5_8_sram_clock

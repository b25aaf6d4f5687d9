source flow/common.tcl
# Sign-off holds every port register of clk_core within 0.5 ns of the port registers' mean
# arrival at slow in func and mbist. The tree stage balances the port groups at typical on
# placement parasitics, and on the release 1.4 run the laser group came out of the route early:
# ld_code[13] at 2.886 ns against a mean of 3.397 ns, 0.510 ns. This stage puts sg13g2_buf_8
# cells in front of the driver of every port group whose registers lead the mean by more than
# port_lead_limit, one at a time, until the group is within it. A group's forwarded-clock
# register hangs below the same driver, so its interface keeps its timing at the pins.
load_checkpoint $build_dir/5_8_sram_clock.odb
set_dont_use $dont_use_cells
set_route_adjustments

set ::clock_tree_built 1
read_constraints func
skip_forwarded_hold
set_propagated_clock [all_clocks]
read_extracted 5_8_sram_clock
print_mode_slack EXTRACTED func

set port_lead_limit 0.10
set port_pad_cell sg13g2_buf_8
set port_pads_at_most 4
set interfaces {
  wobble {wb_data[*]}                  {}
  laser  {}                            {ld_code[*]}
  host   {wr_data[*] wr_valid so_ready} {wr_ready so_data[*] so_valid}
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $pins
}

proc clock_pins {ports direction} {
  if {$direction eq "in"} {
    set pins [get_fanout -from [get_ports $ports] -endpoints_only -flat]
    set wanted D
  } else {
    set pins [get_fanin -to [get_ports $ports] -startpoints_only -flat]
    set wanted CLK
  }
  set found {}
  foreach pin $pins {
    if {[get_property $pin lib_pin_name] eq $wanted} {
      lappend found [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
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

# PORT GROUPS
set group_pins [dict create]
set all_pins {}
foreach {name capture launch} $interfaces {
  set pins {}
  if {[llength $capture]} {
    lappend pins {*}[clock_pins $capture in]
  }
  if {[llength $launch]} {
    lappend pins {*}[clock_pins $launch out]
  }
  if {![llength $pins]} {
    error "PORT CLOCK group $name has no port registers"
  }
  dict set group_pins $name $pins
  lappend all_pins {*}$pins
}

set block [ord::get_db_block]
set pads 0
dict for {name pins} $group_pins {
  set driver [$block findInst clkbuf_port_$name]
  if {$driver eq "NULL"} {
    error "PORT CLOCK no driver clkbuf_port_$name"
  }
  set lead [expr {[mean_arrival $all_pins] - [mean_arrival $pins]}]
  puts [format "PORT CLOCK %s %d registers, %.3f ns ahead of the port mean" $name [llength $pins] $lead]
  set count 0
  while {$lead > $port_lead_limit} {
    if {$count == $port_pads_at_most} {
      error "PORT CLOCK group $name still $lead ns ahead after $count pads"
    }
    incr count
    set input [$driver findITerm A]
    set net [$input getNet]
    set pad_name clkbuf_port_${name}_pad_$count
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $port_pad_cell] $pad_name]
    set output [odb::dbNet_create $block ${pad_name}_net]
    $output setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $output
    $input disconnect
    $input connect $output
    $pad setLocation {*}[$driver getLocation]
    $pad setPlacementStatus PLACED
    set lead [expr {[mean_arrival $all_pins] - [mean_arrival $pins]}]
    puts [format "PORT CLOCK %s pad %d, %.3f ns ahead" $name $count $lead]
  }
  incr pads $count
}
puts "PORT CLOCK $pads pads"

# HOLD
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
print_mode_slack REPAIRED func

# PLACEMENT OF NEW CELLS
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]] &&
      ![string match clkbuf_port_*_pad_* [$inst getName]]} {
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

# NETS TO REROUTE
set nets [dict create]
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set nets $name [$block findNet $name]
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "PORT CLOCK [dict size $nets] nets to reroute"
end_reroute $build_dir/5_9_port_clock_congestion.rpt

# DETAILED ROUTE
filler_placement $fill_cells
global_connect
set_thread_count $route_threads
detailed_route -output_drc $build_dir/5_9_port_clock_drc.rpt -droute_end_iter $route_iterations -verbose 1
set_thread_count $threads
set antennas [repair_routed_antennas 5_9_port_clock]

check_placement -verbose
set drc [detailed_route_num_drvs]
puts "PORT CLOCK DRC $drc antennas $antennas"
if {$drc > 0 || $antennas > 0} {
  write_db $build_dir/5_9_port_clock_failed.odb
  puts "FAIL the port clock route ends with $drc violations and $antennas nets over the antenna ratio"
  exit 1
}
write_checkpoint 5_9_port_clock

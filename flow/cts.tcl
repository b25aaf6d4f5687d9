source flow/common.tcl
load_checkpoint $build_dir/3_place.odb
read_constraints func
set_dont_use $dont_use_cells

# CLOCK GATE COPIES
# The tree builder puts a full tree under each clock gate, and the PO corrector's gate with
# 5,406 registers came out 2 ns later than the small gates. Every gate with more than
# $clock_gate_sinks registers is copied, one copy for each group of registers by location, so
# that every gated branch below the core tree is about as deep.
proc split_clock_gate {gate limit} {
  set block [ord::get_db_block]
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set count [llength $sinks]
  if {$count <= $limit} {
    return 0
  }
  set groups [expr {($count + $limit - 1) / $limit}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set by_x [lsort -integer -index 1 [lmap iterm $sinks {list $iterm {*}[[$iterm getInst] getLocation]}]]
  set column_size [expr {($count + $columns - 1) / $columns}]
  set index 0
  for {set column 0} {$column < $columns} {incr column} {
    set strip [lsort -integer -index 2 [lrange $by_x [expr {$column * $column_size}] [expr {($column + 1) * $column_size - 1}]]]
    set strip_groups [expr {max(1, ($groups * [llength $strip] + $count - 1) / $count)}]
    set size [expr {([llength $strip] + $strip_groups - 1) / $strip_groups}]
    for {set group 0} {$group < $strip_groups} {incr group} {
      set members [lrange $strip [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      if {![llength $members]} continue
      set x 0
      set y 0
      foreach member $members {
        set x [expr {$x + [lindex $member 1] / double([llength $members])}]
        set y [expr {$y + [lindex $member 2] / double([llength $members])}]
      }
      if {$index == 0} {
        set copy $gate
        set copy_net $net
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
        set copy_net [odb::dbNet_create $block "[$net getName]_copy_$index"]
        $copy_net setSigType CLOCK
        foreach pin {GATE SCE CLK} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $copy_net
        foreach member $members {
          set iterm [lindex $member 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
      }
      $copy setLocation [expr {int($x)}] [expr {int($y)}]
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  puts "CLOCK GATE [$gate getName]: $count registers over $index gates"
  return [expr {$index - 1}]
}

set copies 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    incr copies [split_clock_gate $inst $clock_gate_sinks]
  }
}
puts "CLOCK GATE $copies copies"
set_placement_padding -global -left 1 -right 1
detailed_placement

# CLOCK TREE
# The Liberty fanout limit of 8 binds clock nets too, so leaf clusters hold 8 sinks at most.
# The SRAM clock pins sit behind their wrappers' clock gates and join the register tree there.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] -repair_clock_nets -apply_ndr none -balance_levels

# CLOCK FANOUT
# Below some clock gates the builder left a root buffer with 16 to 32 loads, against the
# Liberty fanout limit of 8. Such loads are split into groups of up to eight, each behind a new
# buffer at the group's centre.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit} continue
    set sorted [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    set size [expr {([llength $sorted] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set name "[$net getName]_split_$group"
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
      set child [odb::dbNet_create $block $name]
      $child setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $child
      set x 0
      set y 0
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $child
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x / [llength $members]}]
        set y [expr {$y + $load_y / [llength $members]}]
      }
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
    }
    puts "CLOCK FANOUT [$net getName]: [llength $loads] loads split over $groups buffers"
    incr count
  }
  puts "CLOCK FANOUT $count nets split"
}
split_clock_fanout 8

# SECTOR-STREAM PORT REGISTERS
# The tree builder puts a full tree under each clock gate. The sector stream's gate sits in a
# channel 1.3 mm from the east pads, and its port registers came out 1.3 ns after the
# clkout_host register. They get copies of that gate beside them instead, each with the same
# enables and clocked from the nearest leaf of the ungated tree, up to eight registers a copy.
proc gate_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      error "clock net [$net getName] is not behind a clock gate"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc nearest_leaf {x y} {
  set best ""
  set best_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_*_p2c_clk_core [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getITerms]] > 8} continue
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the clk_core tree has room for another sink"
  }
  return $best
}

proc copy_gate_for {name registers} {
  set block [ord::get_db_block]
  set gate [gate_of [[[lindex $registers 0] findITerm CLK] getNet]]
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $registers]
  set groups [expr {([llength $sorted] + 7) / 8}]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach register $members {
      set register_gate [gate_of [[$register findITerm CLK] getNet]]
      if {[regsub {_copy_[0-9]+$} [$register_gate getName] {}] ne [regsub {_copy_[0-9]+$} [$gate getName] {}]} {
        error "[$register getName] is behind another clock gate"
      }
      lassign [$register getLocation] register_x register_y
      set x [expr {$x + $register_x / [llength $members]}]
      set y [expr {$y + $register_y / [llength $members]}]
    }
    set copy [odb::dbInst_create $block [$gate getMaster] ${name}_gate_$group]
    set net [odb::dbNet_create $block ${name}_gclk_$group]
    $net setSigType CLOCK
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set leaf [nearest_leaf $x $y]
    [$copy findITerm CLK] connect $leaf
    [$copy findITerm GCLK] connect $net
    foreach register $members {
      [$register findITerm CLK] disconnect
      [$register findITerm CLK] connect $net
    }
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    puts "PORT REGISTERS [llength $members] on ${name}_gate_$group, a copy of [$gate getName], clocked by [$leaf getName]"
  }
}

set port_registers {}
foreach pin [get_fanin -to [get_ports {so_data[*] so_valid}] -startpoints_only -flat] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    lappend port_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }
}
foreach pin [get_fanout -from [get_ports so_ready] -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend port_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }
}
copy_gate_for sector_stream_port [lsort -unique $port_registers]

set_placement_padding -global -left 1 -right 1
detailed_placement

# PORT BUDGETS ON THE TREE
# The SDC is read again once the tree is built, so the port delays count from the mean clock
# arrival at the interface registers.
set ::clock_tree_built 1
read_constraints func
skip_forwarded_hold
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
print_slack TREE

# TIMING REPAIR
repair_electrical
free_scan_enable
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage
report_clock_skew

write_checkpoint 4_cts

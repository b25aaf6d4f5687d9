source flow/common.tcl
load_checkpoint $build_dir/3_1_global_place.odb
set block [ord::get_db_block]

# PAD NETS
proc pad_core_net {block port pin} {
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
      set core_iterm [$pad findITerm $pin]
      set net [$core_iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_core"]
        $core_iterm connect $net
      }
      return [list $core_iterm $net]
    }
  }
  error "port $port reaches no pad"
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "only $count scan flops"
}

# CLOCK BRANCHES
# In shift the rc_clk and spi_sck flops take the core clock through their test clock
# multiplexers, whose trees are built apart from the core tree. A flop's branch is the
# multiplexer or pad that its clock comes from, through buffers, inverters and clock gates.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver on clock net [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [list [$net getName] $inverted]
    }
    if {[string match *clock_mux* [$driver getName]]} {
      return [list [$driver getName] $inverted]
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      error "clock of [$inst getName] passes $master, which has no CLK or A input"
    }
    set net $next
  }
  error "clock of [$inst getName] is deeper than 16 cells"
}

set branch {}
set inverted {}
foreach flop $flops {
  set inst [lindex $flop 0]
  lassign [clock_branch $inst] source edge
  dict set branch $inst $source
  dict set inverted $inst $edge
}

# Flops of a multiplexed branch are stitched in one run where the chain first meets the branch,
# so that each chain crosses between branches as few times as possible.
proc group_branches {order branch} {
  set slots {}
  set runs {}
  foreach inst $order {
    set source [dict get $branch $inst]
    if {![string match *clock_mux* $source]} {
      lappend slots [list inst $inst]
    } else {
      if {![dict exists $runs $source]} {
        lappend slots [list run $source]
      }
      dict lappend runs $source $inst
    }
  }
  set grouped {}
  foreach slot $slots {
    lassign $slot kind item
    if {$kind eq "inst"} {
      lappend grouped $item
    } else {
      lappend grouped {*}[dict get $runs $item]
    }
  }
  return $grouped
}

# A synchronizer's first stage may feed only its own second stage and the next flop of its
# branch. At a chain's end scan_out would read a possibly metastable flop, and before a branch
# crossing it would feed a lockup latch. Such a flop trades places with the nearest earlier flop
# of its run that is not a first stage, since a run of the rc_clk branch can end on several.
proc keep_first_stages_inside {order branch} {
  set last [expr {[llength $order] - 1}]
  for {set index 1} {$index <= $last} {incr index} {
    set inst [lindex $order $index]
    if {![string match *first_stage* [$inst getName]]} continue
    if {$index < $last && [dict get $branch $inst] eq [dict get $branch [lindex $order $index+1]]} continue
    set found -1
    for {set earlier [expr {$index - 1}]} {$earlier >= 0} {incr earlier -1} {
      set before [lindex $order $earlier]
      if {[dict get $branch $before] ne [dict get $branch $inst]} break
      if {![string match *first_stage* [$before getName]]} {
        set found $earlier
        break
      }
    }
    if {$found < 0} {
      error "no flop of its branch can follow [$inst getName] in its chain"
    }
    lset order $found $inst
    lset order $index $before
  }
  return $order
}

# SYNCHRONIZER FIRST STAGES
# Each first stage is left out of the strips and stitched just ahead of the flop that its Q
# drives, its own next stage, so that it is never alone in a branch's run of a chain.
proc next_stage {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      return [$iterm getInst]
    }
  }
  error "first stage [$inst getName] drives no scan flop"
}

set ahead_of {}
set strip_flops {}
foreach flop $flops {
  set inst [lindex $flop 0]
  if {[string match *first_stage* [$inst getName]]} {
    dict lappend ahead_of [next_stage $inst] $inst
  } else {
    lappend strip_flops $flop
  }
}
puts "FIRST STAGES [llength [concat {*}[dict values $ahead_of]]] stitched ahead of their next stage"

proc with_first_stages {order ahead_of} {
  set stitched {}
  foreach inst $order {
    if {[dict exists $ahead_of $inst]} {
      lappend stitched {*}[dict get $ahead_of $inst]
    }
    lappend stitched $inst
  }
  return $stitched
}

# CHAIN ORDER
# The flops are cut by x into one strip per chain. Each chain runs north up the west half of
# its strip and back south down the east half, in 20 um bands that alternate direction, so
# that both of its ends lie near the scan pads on the south edge.
# A flop weighs one more for each first stage that rides ahead of it, and the strips are cut
# by weight, so that the chains stay within one flop of each other.
proc weight {flop} {
  global ahead_of
  set inst [lindex $flop 0]
  return [expr {1 + ([dict exists $ahead_of $inst] ? [llength [dict get $ahead_of $inst]] : 0)}]
}

set strip_flops [lsort -real -index 1 $strip_flops]
set left $count
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set target [expr {int(round(double($left) / ($scan_chains - $chain)))}]
  set taken 0
  set end $start
  while {$end < [llength $strip_flops]} {
    set next [weight [lindex $strip_flops $end]]
    if {$chain < $scan_chains - 1 && $taken + $next > $target && $taken + $next - $target > $target - $taken} break
    incr taken $next
    incr end
    if {$chain < $scan_chains - 1 && $taken >= $target} break
  }
  set strip [lrange $strip_flops $start [expr {$end - 1}]]
  set length [llength $strip]
  set start $end
  set left [expr {$left - $taken}]
  set half [expr {$length / 2}]
  set order {}
  foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {up down} {
    set bands {}
    foreach flop $part {
      dict lappend bands [expr {int([lindex $flop 2] / 20.0)}] $flop
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set band_keys [lreverse $band_keys]
    }
    set east 1
    foreach key $band_keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      set east [expr {!$east}]
      foreach flop $row {
        lappend order [lindex $flop 0]
      }
    }
  }

  set order [group_branches [with_first_stages $order $ahead_of] $branch]

  lappend chains [keep_first_stages_inside $order $branch]
}

# LOCKUP LATCHES
# Where a chain passes from one branch to another between two rising-edge flops, a latch that
# is open while the launching branch's clock is low holds the data for half a cycle, so the
# capture flop's branch may arrive up to half a shift period later. A falling-edge flop on
# either side already gives that half cycle, and a latch there would remove it.
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockups 0
proc lockup_latch {block chain launch data} {
  global lockup_master tie_master lockups
  set name "lockup_${chain}_$lockups"
  incr lockups
  set latch [odb::dbInst_create $block $lockup_master $name]
  set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
  foreach inst [list $latch $tie] {
    $inst setLocation {*}[$launch getLocation]
    $inst setPlacementStatus PLACED
  }
  set high [odb::dbNet_create $block "${name}_high"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  return $output
}

# STITCHING
lassign [pad_core_net $block scan_en p2c] scan_enable_iterm scan_enable
set report [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [pad_core_net $block "scan_in\[$chain\]" p2c] scan_in_iterm previous
  set launch ""
  set crossings 0
  set chain_lockups $lockups
  foreach inst [lindex $chains $chain] {
    if {$launch ne "" && [dict get $branch $launch] ne [dict get $branch $inst]} {
      incr crossings
      if {![dict get $inverted $launch] && ![dict get $inverted $inst]} {
        set previous [lockup_latch $block $chain $launch $previous]
      }
    }
    connect_pin $inst SCE $scan_enable
    connect_pin $inst SCD $previous
    set previous [output_net $block $inst]
    set launch $inst
  }

  # The RTL ties scan_out low; the tie cell goes once nothing else uses it.
  lassign [pad_core_net $block "scan_out\[$chain\]" c2p] scan_out_iterm tie_net
  $scan_out_iterm disconnect
  $scan_out_iterm connect $previous
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
      break
    }
  }
  set members [lindex $chains $chain]
  puts $report "chain $chain length [llength $members] crossings $crossings lockups [expr {$lockups - $chain_lockups}] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $report
global_connect
puts "SCAN [llength $chains] chains over $count flops, $lockups lockup latches"

write_checkpoint 3_2_scan_stitch

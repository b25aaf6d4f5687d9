source flow/settings.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/3_2_scan_stitch.odb"}]
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_db $odb
set block [ord::get_db_block]
set failures {}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# UTILIZATION
# Cells and macros over the core: the starting 52%, or less where the pad ring sets the die.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master isBlock]} {
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cell_count
  }
}
set utilization [expr {$used / $core_area}]
set die_side [microns [[$block getDieArea] dx]]
set die_from_pads [expr {2 * ($bondpad_size + $sealring_offset + $pad_length) + 31 * $pad_width + 120.0}]
puts [format "utilization %.1f%% of %.0f um2, die %.0f um" [expr {100 * $utilization}] $core_area $die_side]
if {$utilization > $target_utilization + 0.03} {
  lappend failures [format "utilization %.1f%% over the starting %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
if {$die_side > $die_from_pads + 1.0 && $utilization < $target_utilization - 0.03} {
  lappend failures [format "utilization %.1f%% under the starting %.0f%% with a die larger than the pad ring needs" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# PIN SIDES
set sides {
  W {wb_data* clkout_adc rc_*}
  E {ld_code* clkout_ld so_*}
  N {wr_* clkout_host spi_*}
  S {clk_core rst_n test_mode scan_*}
}
set supply_counts {
  W {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
  E {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
  N {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0}
  S {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0}
}
set die [$block getDieArea]
proc side_of {inst die} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list W [expr {$x - [$die xMin]}] E [expr {[$die xMax] - $x}] S [expr {$y - [$die yMin]}] N [expr {[$die yMax] - $y}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

set side_pads {}
set north_x {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    lappend failures "port $port has no pad"
    continue
  }
  set side [side_of $pad $die]
  set expected ""
  dict for {name patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set expected $name
      }
    }
  }
  if {$side ne $expected} {
    lappend failures "port $port is on side $side, expected $expected"
  }
  if {$side eq "N"} {
    lappend north_x [list $port [[$pad getBBox] xMin]]
  }
}
if {[lindex [lsort -integer -index 1 $north_x] end 0] ne "clkout_host"} {
  lappend failures "clkout_host is not at the east end of the north side"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad*V* $master]} {
    set side [side_of $inst $die]
    dict incr side_pads "$side $master"
    if {![regexp {^u_pad_([nesw])_} [$inst getName] -> letter] || [string toupper $letter] ne $side} {
      lappend failures "supply pad [$inst getName] is on side $side"
    }
  }
}
dict for {side counts} $supply_counts {
  dict for {master count} $counts {
    set found [expr {[dict exists $side_pads "$side $master"] ? [dict get $side_pads "$side $master"] : 0}]
    if {$found != $count} {
      lappend failures "side $side has $found $master, expected $count"
    }
  }
}

# MACROS
# Buffer 0 west of buffer 1, five per column stacked by index, even RAMs in R0 and odd ones in
# MX, so that the pin edges of RAMs 1 and 2, and 3 and 4, face a channel of the set height.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {u_buf([01])_ram([0-4])} [$inst getName] -> buffer index]} {
    lappend failures "SRAM [$inst getName] belongs to no buffer"
    continue
  }
  dict set rams $buffer $index $inst
  set expected [expr {$index % 2 ? "MX" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    lappend failures "[$inst getName] is [$inst getOrient], expected $expected"
  }
}
foreach buffer {0 1} {
  if {![dict exists $rams $buffer] || [dict size [dict get $rams $buffer]] != 5} {
    lappend failures "buffer $buffer does not have five SRAMs"
    continue
  }
  for {set index 0} {$index < 4} {incr index} {
    set lower [[dict get $rams $buffer $index] getBBox]
    set upper [[dict get $rams $buffer [expr {$index + 1}]] getBBox]
    set gap [microns [expr {[$upper yMin] - [$lower yMax]}]]
    set expected [expr {$index % 2 ? $channel_height : $macro_gap}]
    if {abs($gap - $expected) > $row_height} {
      lappend failures "buffer $buffer RAMs $index and [expr {$index + 1}] are $gap um apart, expected $expected"
    }
    if {[$upper xMin] != [$lower xMin]} {
      lappend failures "buffer $buffer RAM [expr {$index + 1}] is out of its column"
    }
  }
}
if {[dict exists $rams 0 0] && [dict exists $rams 1 0]} {
  if {[[[dict get $rams 0 0] getBBox] xMax] >= [[[dict get $rams 1 0] getBBox] xMin]} {
    lappend failures "buffer 0 is not west of buffer 1"
  }
}

# KEEP-OUTS
# Every macro has a hard blockage over its halo and no row within it, and both ends of every
# channel have a soft blockage. Cells are held out of the halos once they are legalized
# (CHECK_LEGAL), since global placement still lets them overlap macros.
set halo [ord::microns_to_dbu $macro_halo]
set halo_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend halo_boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}
set soft 0
set hard {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    incr soft
  } else {
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$soft != 12} {
  lappend failures "$soft soft blockages, expected 12 at the channel mouths"
}
foreach area $halo_boxes {
  lassign $area name x1 y1 x2 y2
  if {[list $x1 $y1 $x2 $y2] ni $hard} {
    lappend failures "macro $name has no blockage over its halo"
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
      lappend failures "row [$row getName] runs into the halo of $name"
      break
    }
  }
}
if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    foreach area $halo_boxes {
      if {[overlaps [$inst getBBox] {*}[lrange $area 1 end]]} {
        incr intruders
        break
      }
    }
  }
  if {$intruders} {
    lappend failures "$intruders cells inside macro halos"
  }
}

# ROUTING LAYERS
# Signals up to Metal5. The core grid is on TopMetal1 and TopMetal2, and Metal5 straps cross the macros.
if {$max_route_layer ne "Metal5" || [lindex $signal_layers end] ne "Metal5"} {
  lappend failures "signal layers end on $max_route_layer, not Metal5"
}
set grid_layers {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set grid_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
foreach layer {Metal1 Metal5 TopMetal1 TopMetal2} {
  if {![dict exists $grid_layers $layer]} {
    lappend failures "the grid has no $layer"
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [[$shape getTechLayer] getName]
      if {[string match TopMetal* $layer]} {
        lappend failures "signal net [$net getName] uses $layer"
        break
      }
    }
  }
}

# SCAN CHAINS
# Each chain runs from its scan_in pad through SCD pins to its scan_out pad. Together they hold
# every flop once, their lengths differ by one at most, and none ends on a synchronizer's first stage.
proc pad_iterm {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [$inst findITerm $pin]
    }
  }
  return NULL
}
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr flops
  } elseif {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    lappend failures "flop [$inst getName] is no scan flop"
  }
}
# Repair buffers and lockup latches may sit between a flop and the next one, so nets are
# followed through both. Each load comes with the latches on its way.
proc net_loads {net {latches {}}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set path $latches
    if {[string match sg13g2_buf_* $master]} {
      set output [[$inst findITerm X] getNet]
    } elseif {$master eq "sg13g2_dllrq_1" && [[$iterm getMTerm] getName] eq "D"} {
      lappend path $inst
      set output [[$inst findITerm Q] getNet]
    } else {
      lappend loads [list $iterm $latches]
      continue
    }
    if {$output ne "NULL"} {
      lappend loads {*}[net_loads $output $path]
    }
  }
  return $loads
}

# A flop's clock branch is the test clock multiplexer or the pad that its clock comes from.
# Between two rising-edge flops on different branches the chain must pass a lockup latch that
# the launching flop's clock opens while low.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_IOPad* $master] || [string match *clock_mux* [$driver getName]]} {
      return [list [$driver getName] $inverted]
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list unknown $inverted]
}
set lengths {}
set visited {}
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[pad_iterm $block "scan_in\[$chain\]" p2c] getNet]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set next ""
    set loads {}
    set passed {}
    foreach load [net_loads $net] {
      lassign $load iterm latches
      lappend loads $iterm
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set passed $latches
      }
    }
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [dict exists $visited [$next getName]]} break
    dict set visited [$next getName] 1
    if {$last ne ""} {
      lassign [clock_source $last] launch_branch launch_inverted
      lassign [clock_source $next] capture_branch capture_inverted
      if {"unknown" in [list $launch_branch $capture_branch]} {
        lappend failures "no clock source found for [$last getName] or [$next getName]"
      } elseif {$launch_branch ne $capture_branch && !$launch_inverted && !$capture_inverted} {
        set gates {}
        foreach latch $passed {
          lappend gates [[[$latch findITerm GATE_N] getNet] getName]
        }
        if {[[[$last findITerm CLK] getNet] getName] ni $gates} {
          lappend failures "chain $chain passes from $launch_branch to $capture_branch at [$next getName] without a lockup latch"
        }
        incr lockups
      }
    }
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  lappend lengths $length
  set scan_out [pad_iterm $block "scan_out\[$chain\]" c2p]
  if {$last eq "" || $net eq "NULL" || $scan_out ni $loads} {
    lappend failures "chain $chain does not reach scan_out\[$chain\]"
  } elseif {[string match *first_stage* [$last getName]]} {
    lappend failures "chain $chain ends on [$last getName]"
  }
}
puts "scan chains $lengths over $flops flops, $lockups branch crossings with lockup latches"
if {[tcl::mathop::+ {*}$lengths] != $flops} {
  lappend failures "chains hold [tcl::mathop::+ {*}$lengths] of $flops flops"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend failures "chain lengths $lengths differ by more than one"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] floorplan checks failed"
}
puts "FLOORPLAN CHECKS PASS"

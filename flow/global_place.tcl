source flow/common.tcl
load_checkpoint $build_dir/2_floorplan.odb
read_constraints func
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
# Pads are fixed and macros firm. Timing-driven placement stops in an OpenSTA assertion
# (requiredsSave, from the resizer's rebuffering) on this design, so the placement is by wire length.
# Routability mode spreads the logic where its wires would crowd the spine beside the middle
# macro pairs, the only north-south route across the macro rows.
global_placement -density $place_density -pad_left 1 -pad_right 1 -routability_driven

# READ REGISTERS
# The SRAM read path is the longest in the design: A_CLK to A_DOUT alone is 7.75 ns of the
# 9.434 ns period at slow. The placer pulls each wrapper's rdata registers towards the logic
# their outputs feed, by the spine, so on trial p8 the gate after A_DOUT[4] of u_buf0_ram3 drove
# 172 fF to a register about 0.8 mm from the macro (setup -0.040 ns), and four A_DOUT nets were
# a few fF over the kit's 64 fF. Each register that A_DOUT[i] reaches through at most three
# gates is moved, with those gates, to the channel just outside the macro's halo in front of
# that pin; legalization and the register's own output net, which has the whole period, take
# the rest. The setting sram_read_registers turns this on; it is off, because on the clean run
# of the trial the detailed route ended with three Metal5 shorts over an SRAM (runs/closure_trial.rst).
proc sram_read_cone {net depth} {
  # paths from a net to the D pin of a flip-flop, as lists of instances, the register last
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master] || [string match sg13g2_dfrbp* $master]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found [list $inst]
      }
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock] && [$inst getFirstOutput] ne "NULL"} {
      foreach path [sram_read_cone [[$inst getFirstOutput] getNet] [expr {$depth - 1}]] {
        lappend found [linsert $path 0 $inst]
      }
    }
  }
  return $found
}

if {$sram_read_registers} {
  set block [ord::get_db_block]
  set microns [$block getDefUnits]
  set row [expr {round($row_height * $microns)}]
  set read_registers 0
  set read_gates 0
  set read_distance 0.0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set moved {}
    for {set bit 0} {$bit < 64} {incr bit} {
      set pin [$macro findITerm "A_DOUT\[$bit\]"]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "READ REGISTERS: [$macro getName] has no net on A_DOUT\[$bit\]"
      }
      set pin_box [$pin getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      # the pin edge's outward direction
      if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set edge [expr {[$box yMin] - round($macro_halo * $microns)}]
        set step [expr {-$row}]
      } else {
        set edge [expr {[$box yMax] + round($macro_halo * $microns)}]
        set step $row
      }
      set paths [sram_read_cone [$pin getNet] 3]
      if {![llength $paths]} {
        error "READ REGISTERS: A_DOUT\[$bit\] of [$macro getName] reaches no register within three gates"
      }
      foreach path $paths {
        set level 0
        foreach inst $path {
          if {[$inst getName] in $moved} continue
          lappend moved [$inst getName]
          lassign [$inst getLocation] x y
          set width [[$inst getMaster] getWidth]
          set new_x [expr {$pin_x - $width / 2}]
          set new_y [expr {$step > 0 ? $edge + $level * $step : $edge + ($level + 1) * $step}]
          if {$inst eq [lindex $path end]} {
            set read_distance [expr {max($read_distance, (abs($x - $new_x) + abs($y - $new_y)) / double($microns))}]
            incr read_registers
          } else {
            incr read_gates
          }
          $inst setLocation $new_x $new_y
          $inst setPlacementStatus PLACED
          incr level
        }
      }
    }
  }
  if {$read_registers < 640} {
    error "READ REGISTERS: $read_registers registers found behind the SRAM outputs, fewer than 640"
  }
  puts [format "READ REGISTERS %d registers and %d gates moved to their SRAM pins, the farthest register by %.0f um" \
    $read_registers $read_gates $read_distance]
} else {
  puts "READ REGISTERS left where the placer put them (sram_read_registers 0)"
}

write_checkpoint 3_1_global_place

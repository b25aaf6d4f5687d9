source flow/common.tcl

# SESSION
# POWER_ODB is the database, POWER_ACTIVITY the per-pin activity that sign-off's power run
# wrote for that database's netlist, and POWER_SPEF its typical extraction. Without a SPEF the
# wires are the placement estimates.
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
define_corners typ
foreach lib $libs(typ) {
  read_liberty -corner typ $lib
}
read_db $::env(POWER_ODB)
set_estimates
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
  read_spef $::env(POWER_SPEF)
  sta::set_path_divider /
} else {
  estimate_parasitics -placement
}
set output_ports [all_outputs]
set_load 10.0 $output_ports
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set frequency [expr {1e9 / ($clock_period_ps / 1000.0)}]

# INSTANCE CLASSES
proc is_register {master} {
  return [regexp {^sg13g2_(sdfrbp|dfrbp|dllrq)} $master]
}

proc is_head {inst} {
  set name [$inst getName]
  return [expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] || [string match clkbuf_head_* $name] \
    || [string match clkbuf_port_*_forwarded $name]}]
}

proc is_below_head {name} {
  return [expr {[string match clkbuf_driver_* $name] || [string match clkbuf_last_* $name] \
    || [string match clkbuf_sram_* $name]}]
}

proc is_top_tree {name} {
  return [expr {[string match clkbuf_tree_* $name] || [string match clkbuf_trunk_* $name] \
    || [string match clkbuf_pad_* $name] || [string match clkbuf_mux_* $name] \
    || ([string match clkbuf_port_* $name] && ![string match *_forwarded $name]) \
    || [string match *_clock_mux.u_cell $name]}]
}

# The unit of a hierarchical name: its u_ levels below u_core, at most two.
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[lindex $parts 0] ne "u_core"} {
    return top
  }
  set unit {}
  foreach part [lrange $parts 1 end-1] {
    if {![string match u_* $part] || [string match u_clock_gate* $part] || [string match *_gate $part] || [llength $unit] == 2} break
    lappend unit $part
  }
  if {![llength $unit]} {
    return u_core
  }
  return [join $unit .]
}

proc head_of {inst} {
  global head_cache
  set name [$inst getName]
  if {[info exists head_cache($name)]} {
    return $head_cache($name)
  }
  if {[is_head $inst]} {
    set head $inst
  } else {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set head [expr {$driver eq "NULL" ? "" : [head_of [$driver getInst]]}]
  }
  set head_cache($name) $head
  return $head
}

proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {[is_below_head [$inst getName]]} {
      lappend found {*}[registers_below [[$inst getFirstOutput] getNet]]
    }
  }
  return $found
}

proc head_unit {head} {
  global head_unit_cache
  set name [$head getName]
  if {![info exists head_unit_cache($name)]} {
    if {[string match sg13g2_slgcp_* [[$head getMaster] getName]]} {
      set head_unit_cache($name) [unit_of $name]
    } else {
      set count {}
      foreach register [registers_below [[$head getFirstOutput] getNet]] {
        dict incr count [unit_of [$register getName]]
      }
      set best none
      set most 0
      dict for {unit number} $count {
        if {$number > $most} {
          set best $unit
          set most $number
        }
      }
      set head_unit_cache($name) $best
    }
  }
  return $head_unit_cache($name)
}

proc add {name value} {
  upvar $name total
  set total [expr {[info exists total] ? $total + $value : $value}]
}

# FIRST PASS
# Every leaf instance with the annotated activity.
array set group {}
array set unit_power {}
set registers {}
set still {}
set unannotated {}
set dump [expr {[info exists ::env(POWER_DUMP)] ? [open $::env(POWER_DUMP) w] : ""}]
set heads 0
set gates 0
set total 0.0
foreach sta_inst [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $sta_inst]
  set master [[$inst getMaster] getName]
  lassign [sta::instance_power $sta_inst $scene] internal switching leakage power
  set total [expr {$total + $power}]
  set name [$inst getName]
  if {$dump ne ""} {
    puts $dump "$name\t$master\t$power"
  }
  if {[is_register $master]} {
    lappend registers [list $sta_inst $inst $power]
    continue
  }
  if {[string match sg13g2_IOPad* $master]} {
    set class pads
  } elseif {[[$inst getMaster] isBlock]} {
    set class srams
  } elseif {[is_head $inst]} {
    set class heads
    incr heads
    if {[string match sg13g2_slgcp_* $master]} {
      incr gates
    }
    set unit [head_unit $inst]
    add unit_power($unit,heads) $power
    incr unit_count($unit,heads)
  } elseif {[is_below_head $name]} {
    set class below
    set head [head_of $inst]
    set unit [expr {$head eq "" ? "none" : [head_unit $head]}]
    add unit_power($unit,below) $power
  } elseif {[is_top_tree $name]} {
    set class top
  } else {
    set class combinational
  }
  add group($class) $power
}

if {$dump ne ""} {
  close $dump
}

# SECOND PASS
# A register's clock pin share is its internal power with every other pin held still.
set group(clock_pins) 0.0
set group(register_rest) 0.0
foreach entry $registers {
  lassign $entry sta_inst inst power
  set unit [unit_of [$inst getName]]
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set pin_name [get_property $pin lib_pin_name]
    set density [lindex [get_property $pin activity] 0]
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      lappend unannotated [get_full_name $pin]
    }
    if {$pin_name in {CLK GATE_N GATE}} {
      add unit_power($unit,clocked) [expr {$density / (2.0 * $frequency)}]
    } else {
      if {$pin_name eq "Q"} {
        add unit_power($unit,loaded) [expr {$density / $frequency}]
        set register_loaded($sta_inst) [expr {$density / $frequency}]
      }
      lappend still $pin
    }
  }
  incr unit_count($unit,registers)
  set bank [regsub -all {\[[0-9]+\]} [regsub {\$.*} [string map {\\ {}} [$inst getName]] {}] {[*]}]
  lappend bank_members($bank) $sta_inst
}
# An activity file of another netlist leaves register pins at the tool's defaults.
if {[llength $unannotated]} {
  error "[llength $unannotated] register pins have no activity from the run, the first [lindex $unannotated 0]"
}
foreach pin $still {
  sta::set_power_pin_activity $pin 0.0 0.5
}
foreach entry $registers {
  lassign $entry sta_inst inst power
  set unit [unit_of [$inst getName]]
  set clock_pin [lindex [sta::instance_power $sta_inst $scene] 0]
  set rest [expr {$power - $clock_pin}]
  add group(clock_pins) $clock_pin
  add group(register_rest) $rest
  add unit_power($unit,clock_pins) $clock_pin
  add unit_power($unit,rest) $rest
  set register_power($sta_inst) [list $clock_pin $rest]
}

# REPORT
puts [format "POWER total %.3f mW, %d heads of which %d clock gates, %d registers" \
  [expr {1e3 * $total}] $heads $gates [llength $registers]]
foreach {class label} {top "top tree" heads "clock gates and ungated heads" below "tree buffers below the heads" \
    clock_pins "register clock pins" register_rest "register data, output and leakage" \
    combinational "combinational and repair buffers" srams SRAMs pads "pad cells"} {
  set value [expr {[info exists group($class)] ? $group($class) : 0.0}]
  puts [format "GROUP %-36s %8.3f mW" $label [expr {1e3 * $value}]]
}
set units [lsort -unique [lmap key [array names unit_count *,registers] {lindex [split $key ,] 0}]]
puts [format "UNIT %-40s %9s %6s %8s %8s %8s %8s %8s %8s %8s" unit registers heads clocked loaded \
  heads_mW below_mW clock_mW rest_mW total_mW]
foreach unit $units {
  set count $unit_count($unit,registers)
  set values {}
  foreach key {heads below clock_pins rest} {
    lappend values [expr {[info exists unit_power($unit,$key)] ? 1e3 * $unit_power($unit,$key) : 0.0}]
  }
  set head_count [expr {[info exists unit_count($unit,heads)] ? $unit_count($unit,heads) : 0}]
  puts [format "UNIT %-40s %9d %6d %8.4f %8.4f %8.3f %8.3f %8.3f %8.3f %8.3f" $unit $count $head_count \
    [expr {$unit_power($unit,clocked) / $count}] [expr {$unit_power($unit,loaded) / $count}] {*}$values \
    [tcl::mathop::+ {*}$values]]
}

# BANKS
# Registers that share a name apart from their indices, 32 or more.
puts [format "BANK %-70s %9s %8s %8s %8s" bank registers loaded clock_mW rest_mW]
foreach bank [lsort [array names bank_members]] {
  set members $bank_members($bank)
  if {[llength $members] < 32} continue
  set clock_pin 0.0
  set rest 0.0
  set loaded 0.0
  foreach member $members {
    lassign $register_power($member) member_clock member_rest
    set clock_pin [expr {$clock_pin + $member_clock}]
    set rest [expr {$rest + $member_rest}]
    set loaded [expr {$loaded + $register_loaded($member)}]
  }
  puts [format "BANK %-70s %9d %8.4f %8.3f %8.3f" $bank [llength $members] [expr {$loaded / [llength $members]}] \
    [expr {1e3 * $clock_pin}] [expr {1e3 * $rest}]]
}

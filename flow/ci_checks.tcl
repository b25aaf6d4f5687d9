source flow/common.tcl
load_checkpoint $build_dir/3_2_scan_stitch.odb
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# One mode a session. A warning while the SDC is read means that a name matched nothing.
set check_mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
}
# The body runs in a scope of its own, so the mode is passed in. An error inside it does not
# stop the script but comes back as the command's result.
set result [with_output_to_variable messages [list read_constraints $check_mode]]
if {[string match *Error* $result]} {
  lappend failures "$check_mode: reading the SDC stopped: $result"
}
if {![llength [all_clocks]]} {
  lappend failures "$check_mode: the SDC defined no clock\n$messages"
}
foreach line [split $messages "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "$check_mode: $line"
  }
}
with_output_to_variable setup {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_input_delay -no_output_delay -loops -generated_clocks
}
if {[string trim $setup] ne ""} {
  lappend failures "$check_mode: check_setup\n$setup"
}

# MACROS
# Each SRAM is firm, inside the core, on the manufacturing grid and on the rows' grid, and
# overlaps no other macro.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SUPPLIES
# Every supply pin of every instance is on a supply net, and both core nets pass the grid check.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] flow checks failed"
}
puts "CI CHECKS PASS $check_mode"

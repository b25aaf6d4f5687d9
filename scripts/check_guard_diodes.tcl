# Every signal input of a macro or pad, and every standard-cell input that a macro or pad output
# drives, has a diode on its net within guard_diode_reach (flow/common.tcl, guard diodes).
# CHECK_ODB names the database (the final one by default). CHECK_BREAK=1 first deletes every
# diode on the net of the first pin, as a bad input that must fail.
source flow/common.tcl
set odb $build_dir/final.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
}
if {![file exists $odb]} {
  puts "FAIL no database at $odb"
  exit 1
}
read_db $odb
set pins [guard_pins]
if {[llength $pins] == 0} {
  puts "FAIL no macro or pad pin found in $odb"
  exit 1
}
if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK)} {
  lassign [lindex $pins 0] net x y name
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
      lappend diodes [$iterm getInst]
    }
  }
  if {[llength $diodes] == 0} {
    puts "FAIL the bad case found no diode to delete at $name"
    exit 1
  }
  puts "BREAK deleted [llength $diodes] diodes on the net of $name"
  foreach diode $diodes {
    odb::dbInst_destroy $diode
  }
}
set unguarded [unguarded_pins]
foreach pin [lrange $unguarded 0 19] {
  puts "UNGUARDED [lindex $pin 3] on [[lindex $pin 0] getName]"
}
puts "GUARD DIODES [llength $pins] pins, [llength $unguarded] without a diode within $guard_diode_reach um"
if {[llength $unguarded] > 0} {
  puts "FAIL [llength $unguarded] pins have no diode beside them"
  exit 1
}
puts "PASS every pin has its diode"

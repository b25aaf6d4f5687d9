source flow/common.tcl

# SESSION
# PORT_SLACK_FROM names a routed stage with its extraction (5_7_eco), PORT_SLACK_SDC the
# constraints file, PORT_SLACK_MODE the mode and PORT_SLACK_PORTS the ports.
set stem $::env(PORT_SLACK_FROM)
set sdc_file $::env(PORT_SLACK_SDC)
load_checkpoint $build_dir/$stem.odb
set ::clock_tree_built 1
read_constraints $::env(PORT_SLACK_MODE)
set_propagated_clock [all_clocks]
read_extracted $stem

# WORST SLACK AT EACH PORT
foreach name $::env(PORT_SLACK_PORTS) {
  set port [get_ports $name]
  set line "PORT $name"
  foreach {side corner} {max slow min fast min slow} {
    if {[get_property $port direction] eq "input"} {
      set path [find_timing_paths -from $port -path_delay $side -corner $corner]
    } else {
      set path [find_timing_paths -to $port -path_delay $side -corner $corner]
    }
    if {[llength $path] == 0} {
      error "no $side path at $corner through $name"
    }
    append line [format " %s_%s %.3f" [expr {$side eq "max" ? "setup" : "hold"}] $corner [get_property $path slack]]
  }
  puts $line
}

source flow/settings.tcl
set_thread_count $threads

# VIEWS
proc read_views {} {
  global tech_lef lefs libs
  read_lef $tech_lef
  foreach lef $lefs {
    read_lef $lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# PARASITIC ESTIMATES
# Layer values of the kit's flow, with Metal1 capacitance set to a tiny positive value as there.
proc set_estimates {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}

proc load_checkpoint {odb} {
  read_views
  read_db $odb
  set_estimates
}

proc read_constraints {mode} {
  global sdc_file
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc_file
}

proc write_checkpoint {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "CHECKPOINT $build_dir/$name.odb"
}

# The SDC holds scan_en and test_mode by case analysis, which hides their nets from electrical
# repair. Electrical repair runs with both free, and timing repair with the SDC's own case
# analysis, except that scan_en stays free so that the scan paths get hold repair. Its own setup
# paths are not timed here, because it is static in func and mbist and shifts at 20 MHz.
# Nets are split at 1 mm, because global routes around the macro rows came out far longer
# than the placement estimate (a nand4_1 at 6.4 ns, a reset buffer at 2.9 ns).
proc repair_electrical {args} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -max_wire_length 1000 {*}$args
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# With several corners in one session, a forwarded clock's latency mixes them, and the fast
# corner's hold check at the 26.5 MHz outputs then sees the slow clock path (5 ns of false
# misses at ld_code). The flow keeps hold repair off those outputs, and sign-off, which loads one
# corner at a time, judges them.
proc skip_forwarded_hold {} {
  set_false_path -hold -to [get_ports {ld_code[*] so_data[*] so_valid wr_ready}]
}

# Slow-corner setup and fast-corner hold of the current parasitics, on one line.
proc print_slack {label} {
  puts [format "$label wns %.3f tns %.3f hold %.3f" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}

proc report_stage {} {
  report_design_area
  print_slack RESULT
  report_checks -path_delay max -corner slow -group_path_count 3 -format full
  report_checks -path_delay min -corner fast -group_path_count 3
}


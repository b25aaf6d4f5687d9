source flow/common.tcl
load_checkpoint $build_dir/2_1_floorplan.odb

# SCAN FLOPS
# Every flop becomes its scan twin here, since scan_replace fails once the grid exists.
# The chains are stitched by location after global placement.
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix
scan_replace

set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  error "$plain flops have no scan twin"
}

write_checkpoint 2_2_scan_replace

source flow/common.tcl
load_checkpoint $build_dir/5_9_port_clock.odb

# SUPPLIES
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# GUARD DIODES
# Counted here; scripts/check_guard_diodes.tcl judges the final database.
puts "GUARD DIODES [llength [guard_pins]] pins, [llength [unguarded_pins]] without a diode"

# HAND-OFF VIEWS
# The database and the DEF are written ahead of any extraction, which would drop the router's
# patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $antenna_diode]] $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_abstract_lef $build_dir/$design.lef
puts "CHECKPOINT $build_dir/final.odb"

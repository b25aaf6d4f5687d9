# FLOPS
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
set stdcell_lib [lindex $libs(slow) 0]
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt
setundef -zero

# LOGIC
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script flow/abc.script -liberty $stdcell_lib {*}$dont_use -constr $constraints -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

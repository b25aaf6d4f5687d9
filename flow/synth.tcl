yosys -import
source flow/settings.tcl
file mkdir $build_dir

# SOURCES
# RTL_FILES overrides the file list, else design.json, else rtl/ with packages first.
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set rtl_files $::env(RTL_FILES)
} elseif {[file exists design.json]} {
  set rtl_files [exec python3 -c "import json; print(' '.join(json.load(open('design.json'))\['files'\]))"]
} else {
  set packages [lsort [glob rtl/*_pkg.sv]]
  set others [lsort [glob rtl/*.sv]]
  set rtl_files [concat $packages [lmap file $others {expr {$file in $packages ? [continue] : $file}}]]
}
puts "RTL: $rtl_files"

# Kit cells, pads and SRAMs stay black boxes.
foreach lib $libs(slow) {
  read_liberty -lib $lib
}
read_slang --top $design {*}$rtl_files
hierarchy -check -top $design

# Pads and macros stay even where the logic behind them is still unread.
setattr -set keep 1 t:sg13g2_IOPad* t:RM_IHPSG13_*

# FORWARDED CLOCK REGISTERS
# Synthesis would merge the three equal registers into one. Each forwarded clock keeps its own,
# placed at its pad and balanced against that interface's registers.
setattr -set keep 1 {c:$driver$u_core.u_clock_phase.clkout_*}
select -assert-count 3 {c:$driver$u_core.u_clock_phase.clkout_*}

# KEY EQUATION STATE
# Left to itself, fsm recodes this machine one-hot and merges its Forney bit with another
# register, which leaves no name-for-name register match for the RTL equivalence check. The
# binary encoding of the RTL is kept.
setattr -set fsm_encoding {"none"} w:u_core.u_po_corrector.u_po_key_equation.state w:u_core.u_po_corrector.u_po_key_equation.mode
select -assert-count 2 w:u_core.u_po_corrector.u_po_key_equation.state w:u_core.u_po_corrector.u_po_key_equation.mode

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc
chformal -remove
delete t:\$print

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*
opt -purge

# FLOPS AND LOGIC
set constraints $build_dir/abc.constr
source flow/synth_map.tcl

# REPORTS AND NETLIST
check -assert -mapped
tee -q -o $build_dir/synth_stat.txt stat -liberty $stdcell_lib -liberty [lindex $libs(slow) 1] -liberty [lindex $libs(slow) 2]
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# LOGIC CELLS
# Buffers, ties, pads and macros are left out of the count.
set file [open $build_dir/synth_stat.txt]
set text [read $file]
close $file
set logic_cells 0
set flops 0
foreach {line count cell} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+(sg13g2_\w+)$} $text] {
  if {[regexp {^sg13g2_(buf_|tie|IOPad)} $cell]} continue
  incr logic_cells $count
  if {[regexp {^sg13g2_s?df} $cell]} {
    incr flops $count
  }
}
set file [open $build_dir/synth_cells.txt w]
puts $file "logic_cells $logic_cells"
puts $file "flops $flops"
close $file
puts "LOGIC CELLS $logic_cells (flops $flops)"

yosys -import
source flow/settings.tcl
set unit_dir $build_dir/units
file mkdir $unit_dir

# SOURCES
set rtl_files [exec python3 -c "import json; print(' '.join(json.load(open('design.json'))\['files'\]))"]
foreach lib $libs(slow) {
  read_liberty -lib $lib
}
# Hierarchy kept, so that stat reports every instance apart
read_slang --top $design --keep-hierarchy {*}$rtl_files
hierarchy -check -top $design
setattr -set keep 1 t:sg13g2_IOPad* t:RM_IHPSG13_*

# FLOW ATTRIBUTES
# The flow's selects name flat wires. Here the same objects sit inside their own modules.
setattr -set keep 1 {clock_phase*/c:$driver$clkout_*}
select -assert-count 3 {clock_phase*/c:$driver$clkout_*}
setattr -set fsm_encoding {"none"} {po_key_equation*/w:state} {po_key_equation*/w:mode}
select -assert-count 2 {po_key_equation*/w:state} {po_key_equation*/w:mode}

# GENERIC SYNTHESIS
synth -top $design -noabc
chformal -remove
delete t:\$print
splitnets
opt -purge

# FLOPS AND LOGIC
set constraints $unit_dir/abc.constr
source flow/synth_map.tcl

# REPORT
check -assert -mapped
tee -q -o $unit_dir/unit_stat.txt stat -liberty $stdcell_lib -liberty [lindex $libs(slow) 1] -liberty [lindex $libs(slow) 2]

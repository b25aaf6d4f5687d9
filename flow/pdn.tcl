source flow/common.tcl
load_checkpoint $build_dir/2_2_scan_replace.odb

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring is fed by the twelve core supply pads. TopMetal1 runs north-south and TopMetal2
# east-west over the whole core, down to the Metal1 rails of the rows.
# The ring's lines are 8.0 um wide, so the kit's rule TM2.bR asks 5.0 um between the VDD and VSS
# lines, which run side by side along the whole core. They stand 2.0 um outside the core, so the
# ring ends 23.0 um out, 7.0 um short of the pads' inner edge.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 5.0 -core_offsets 2.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The SRAM supply pins stand upright on Metal4, so Metal5 straps cross them and join TopMetal1.
# Metal5 is the only free layer over an SRAM, and the router takes signals from the pin row over
# the macro's edge on it, so 13 straps a net leave a band of 17.6 um free along both long edges
# (the pin edge is south in R0 and north in MX). Each strap covers exactly the six tracks it
# blocks (2.18 um, edges 0.38 um above one track and 0.04 um above the sixth), and pitch and
# VDD-VSS step are whole tracks (57 and 28). The first VDD strap from the pin edge still crosses
# the short VDD! pins there. All of this holds while the SRAMs sit on rows, whose edges lie on
# Metal5 tracks.
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.18 -pitch 23.94 -spacing 9.58 -offset 18.69 -number_of_straps 13
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# MACRO STRAP CHECKS
# A Metal5 strap that blocks a track it does not cover, or one nearer than the band to an SRAM's
# long edge, stops the stage.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
lassign [[$block findTrackGrid $metal5] getGridPatternY 0] track_origin track_count track_step
set straps {}
set hidden 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal5 || [$box getWireShapeType] ne "STRIPE"} continue
      if {[$box getDY] > [$box getDX]} continue
      set reach [expr {[$metal5 getWidth] / 2 + [$metal5 getSpacing [$box getDY] [$box getDX]]}]
      set low [expr {[$box yMin] - $track_origin}]
      set high [expr {[$box yMax] - $track_origin}]
      set covered [expr {int(floor(double($high) / $track_step) - ceil(double($low) / $track_step)) + 1}]
      set blocked [expr {int(ceil(double($high + $reach) / $track_step) - floor(double($low - $reach) / $track_step)) - 1}]
      incr hidden [expr {$blocked - $covered}]
      lappend straps $box
    }
  }
}
set pin_band [ord::microns_to_dbu 17.5]
set narrow 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set macro [$inst getBBox]
  foreach box $straps {
    if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax]} continue
    if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} continue
    if {[$box yMin] - [$macro yMin] < $pin_band || [$macro yMax] - [$box yMax] < $pin_band} {
      incr narrow
    }
  }
}
puts "MACRO STRAPS [llength $straps] on Metal5, $hidden blocked tracks outside them, $narrow within 17.5 um of an SRAM's long edge"
if {[llength $straps] == 0 || $hidden > 0 || $narrow > 0} {
  error "Metal5 straps: $hidden tracks blocked outside them, $narrow in the pin band"
}

write_checkpoint 2_floorplan

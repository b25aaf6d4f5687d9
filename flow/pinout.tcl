# PAD ORDER
# West and south run bottom to top and left to right, as do east and north.
proc bits {name first last} {
  set step [expr {$last >= $first ? 1 : -1}]
  set names {}
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend names "$name\[$i\]"
  }
  return $names
}

set pad_order(IO_WEST) [concat \
  [bits rc_data 0 3] rc_clk [bits rc_data 4 7] rc_valid rc_sync \
  VDD VSS IOVDD IOVSS \
  [bits wb_data 0 4] clkout_adc [bits wb_data 5 9]]

set pad_order(IO_EAST) [concat \
  so_ready so_valid [bits so_data 0 7] \
  VSS VDD IOVSS IOVDD \
  [bits ld_code 0 7] clkout_ld [bits ld_code 8 15]]

set pad_order(IO_NORTH) [concat \
  spi_sck spi_csn spi_mosi spi_miso \
  VDD VSS [bits wr_data 0 3] VDD VSS [bits wr_data 4 7] \
  wr_valid wr_ready clkout_host]

set pad_order(IO_SOUTH) [concat \
  scan_in\[0\] scan_in\[1\] VDD VSS scan_in\[2\] scan_in\[3\] \
  test_mode clk_core rst_n scan_en \
  scan_out\[0\] scan_out\[1\] VDD VSS scan_out\[2\] scan_out\[3\]]

# IO ROWS
set block [ord::get_db_block]
set io_offset [expr {$bondpad_size + $sealring_offset}]
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# SUPPLY PADS
# Each side takes its own supply pads from the netlist, named by side, supply and count
# (u_pad_w_vdd_0 is the first VDD pad on the west side).
set supply_master(VDD) sg13g2_IOPadVdd
set supply_master(VSS) sg13g2_IOPadVss
set supply_master(IOVDD) sg13g2_IOPadIOVdd
set supply_master(IOVSS) sg13g2_IOPadIOVss
set side_letter(IO_WEST) w
set side_letter(IO_EAST) e
set side_letter(IO_NORTH) n
set side_letter(IO_SOUTH) s

proc supply_pad {block side supply index} {
  global side_letter supply_master
  set name "u_pad_$side_letter($side)_[string tolower $supply]_$index"
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the netlist has no supply pad $name"
  }
  if {[[$inst getMaster] getName] ne $supply_master($supply)} {
    error "supply pad $name is a [[$inst getMaster] getName], expected $supply_master($supply)"
  }
  return $name
}

# SIGNAL PADS
proc pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  error "port $port reaches no pad cell"
}

# PLACEMENT
# Pads are spread evenly between the corners, centred in equal slots.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set row_start [expr {$io_offset + $pad_length}]
set row_length [expr {$die_width - 2 * $row_start}]
set placed_ports {}
foreach side {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  set count [llength $pad_order($side)]
  set slot [expr {$row_length / $count}]
  if {$slot < $pad_width} {
    error "$side holds $count pads in $row_length um"
  }
  set index 0
  array unset supply_count
  foreach entry $pad_order($side) {
    set location [expr {round($row_start + $index * $slot + ($slot - $pad_width) / 2.0)}]
    if {[info exists supply_master($entry)]} {
      set name [supply_pad $block $side $entry [expr {[incr supply_count($entry)] - 1}]]
      place_pad -master $supply_master($entry) -row $side -location $location $name
    } else {
      place_pad -row $side -location $location [pad_of_port $block $entry]
      lappend placed_ports $entry
    }
    incr index
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed_ports} {
    error "port [$bterm getName] has no place in the pad order"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [array get supply_master] && ![$inst isPlaced]} {
    error "supply pad [$inst getName] has no place in the pad order"
  }
}

# PAD SUPPLIES
# The ring nets must exist before the pads are joined by abutment.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# CORNERS, FILLERS AND BOND PADS
place_corners sg13g2_Corner
foreach side {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $side sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 [get_cells * -filter "ref_name =~ sg13g2_IOPad*"] -offset [list 5.0 [expr {-$bondpad_size}]]

# PORT PINS
# place_bondpad gives every port a pin on the bond pad's TopMetal2, above the signal layers that
# the specification allows. A signal port's pin goes to the bond pad's Metal5 instead, which is
# the same 70 um square of the same net, so the port label still lands on the pad's metal.
# Supply ports keep TopMetal2, where the grid is fed.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $pin
  }
  if {[llength $boxes] != 1} {
    error "port [$bterm getName] has [llength $boxes] bond pad shapes, expected one"
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $port_layer {*}[lindex $boxes 0]
  $pin setPlacementStatus FIRM
}
remove_io_rows

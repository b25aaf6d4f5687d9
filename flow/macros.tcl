# BUFFER COLUMNS
# Buffer 0 stands west of the spine and buffer 1 east, RAM 0 at the south of each column.
# Pins are on the macro's south edge in R0. Going north the stack is: channel, RAM 0 (R0),
# back-to-back gap, RAM 1 (MX), channel, RAM 2 (R0), gap, RAM 3 (MX), channel, RAM 4 (R0),
# so RAM 0 faces the south band and the pairs 1/2 and 3/4 share a channel.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {u_buf([01])_ram([0-4])} [$inst getName] -> buffer index]} {
    error "SRAM [$inst getName] belongs to no buffer"
  }
  lappend rams [list $buffer $index [$inst getName]]
}
if {[llength $rams] != 10} {
  error "found [llength $rams] SRAMs of $sram_master, expected 10"
}

set master [[ord::get_db] findMaster $sram_master]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# Offsets of each macro's south edge from the bottom of the stack.
set stack_y {}
set orientation {}
set y $channel_height
foreach index {0 1 2 3 4} {
  lappend stack_y $y
  if {$index % 2 == 0} {
    lappend orientation R0
    set y [expr {$y + $macro_height + $macro_gap}]
  } else {
    lappend orientation MX
    set y [expr {$y + $macro_height + $channel_height}]
  }
}
set stack_height [expr {$y - $macro_gap}]

# STRIPS AND BANDS
set spare_width [expr {$core_width - 2 * $macro_width}]
set spare_height [expr {$core_height - $stack_height}]
lassign $strip_shares west_share spine_share east_share
if {$spare_width < 600 || $spare_height < 300} {
  error "core $core_width x $core_height leaves too little beside the columns"
}
set column_x(0) [expr {$west_share * $spare_width}]
set column_x(1) [expr {$column_x(0) + $macro_width + $spine_share * $spare_width}]
set stack_bottom [expr {$south_share * $spare_height}]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

foreach ram $rams {
  lassign $ram buffer index name
  set x [expr {$core_x + [snap $column_x($buffer) $site_width]}]
  set y [expr {$core_y + [snap [expr {$stack_bottom + [lindex $stack_y $index]}] $row_height]}]
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $orientation $index]
  [$block findInst $name] setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows are cut under each macro and its halo, and a hard blockage over the halo keeps the
# global placer out as well.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach ram $rams {
  set box [[$block findInst [lindex $ram 2]] getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The placer would fill the channel ends with logic and choke the routes into the channels.
foreach buffer {0 1} {
  set left [expr {$core_x + [snap $column_x($buffer) $site_width]}]
  set right [expr {$left + $macro_width}]
  foreach index {0 2 4} {
    set top [expr {$core_y + [snap [expr {$stack_bottom + [lindex $stack_y $index]}] $row_height]}]
    set bottom [expr {$top - $channel_height}]
    foreach {x1 x2} [list [expr {$left - $macro_halo}] [expr {$left + $channel_mouth}] \
                          [expr {$right - $channel_mouth}] [expr {$right + $macro_halo}]] {
      set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $top]]
      $blockage setSoft
    }
  }
}

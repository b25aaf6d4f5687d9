source flow/common.tcl
load_checkpoint $build_dir/3_1_global_place.odb
set block [ord::get_db_block]

# PAD NETS
proc pad_core_net {block port pin} {
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
      set core_iterm [$pad findITerm $pin]
      set net [$core_iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_core"]
        $core_iterm connect $net
      }
      return [list $core_iterm $net]
    }
  }
  error "port $port reaches no pad"
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "only $count scan flops"
}

# CHAIN ORDER
# The flops are cut by x into one strip per chain. Each chain runs north up the west half of
# its strip and back south down the east half, in 20 um bands that alternate direction, so
# that both of its ends lie near the scan pads on the south edge.
set flops [lsort -real -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set order {}
  foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {up down} {
    set bands {}
    foreach flop $part {
      dict lappend bands [expr {int([lindex $flop 2] / 20.0)}] $flop
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set band_keys [lreverse $band_keys]
    }
    set east 1
    foreach key $band_keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      set east [expr {!$east}]
      foreach flop $row {
        lappend order [lindex $flop 0]
      }
    }
  }

  # A synchronizer's first stage must not end a chain, since scan_out would then read a
  # possibly metastable flop. Such a flop trades places with its predecessor.
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  lappend chains $order
}

# STITCHING
lassign [pad_core_net $block scan_en p2c] scan_enable_iterm scan_enable
set report [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [pad_core_net $block "scan_in\[$chain\]" p2c] scan_in_iterm previous
  foreach inst [lindex $chains $chain] {
    connect_pin $inst SCE $scan_enable
    connect_pin $inst SCD $previous
    set previous [output_net $block $inst]
  }

  # The RTL ties scan_out low; the tie cell goes once nothing else uses it.
  lassign [pad_core_net $block "scan_out\[$chain\]" c2p] scan_out_iterm tie_net
  $scan_out_iterm disconnect
  $scan_out_iterm connect $previous
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
      break
    }
  }
  set members [lindex $chains $chain]
  puts $report "chain $chain length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $report
puts "SCAN [llength $chains] chains over $count flops"

write_checkpoint 3_2_scan_stitch

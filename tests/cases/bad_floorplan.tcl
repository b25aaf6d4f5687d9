source flow/settings.tcl
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_db $build_dir/3_2_scan_stitch.odb
set block [ord::get_db_block]

# MACRO TURNED
# RAM 1 of buffer 0 in R0 faces its pins away from the channel it shares with RAM 2.
foreach inst [$block getInsts] {
  if {[string match *u_buf0_ram1* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# CHANNEL MOUTH OPEN
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    break
  }
}

# LOCKUP LATCH BYPASSED
# The flop after the first lockup latch takes the launching flop's output directly.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
    set data [[$inst findITerm D] getNet]
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
        $iterm connect $data
      }
    }
    break
  }
}

# SUPPLY PADS SWAPPED
# The west and east VDD pads trade places, so each stands on the side that the other's name gives.
set west [$block findInst u_pad_w_vdd_0]
set east [$block findInst u_pad_e_vdd_0]
set west_place [$west getLocation]
set west_orient [$west getOrient]
$west setPlacementStatus PLACED
$east setPlacementStatus PLACED
$west setOrient [$east getOrient]
$west setLocation {*}[$east getLocation]
$east setOrient $west_orient
$east setLocation {*}$west_place
$west setPlacementStatus FIRM
$east setPlacementStatus FIRM

write_db $build_dir/bad_floorplan.odb

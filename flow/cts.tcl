source flow/common.tcl

# VIEWS
# This stage reads the typical corner too, because the tree is balanced and its clock-pin slew
# judged there.
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/3_place.odb
set_estimates
read_constraints func
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set core [$block getCoreArea]
set microns [$block getDbUnitsPerMicron]

# GEOMETRY
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Items are {payload x y}.
proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {int($x / [llength $items])}] [expr {int($y / [llength $items])}]]
}

proc span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halves by count across the wider side until there are the given number of parts.
proc bisect {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set left [expr {$parts / 2}]
  set cut [expr {int(round([llength $items] * double($left) / $parts))}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $left] \
    [bisect [lrange $sorted $cut end] [expr {$parts - $left}]]]
}

# Groups of at most size items whose half-perimeter is at most limit.
proc split_groups {items size limit} {
  set count [llength $items]
  if {$count <= $size && ($count <= 1 || [span $items] <= $limit)} {
    return [list $items]
  }
  set groups {}
  foreach part [bisect $items [expr {max(2, ($count + $size - 1) / $size)}]] {
    lappend groups {*}[split_groups $part $size $limit]
  }
  return $groups
}

# A point inside a macro's blockage goes to the nearest edge outside it.
proc legal_point {point} {
  global keepouts
  lassign $point x y
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x0 - 2000}] $y] [list [expr {$x1 + 2000}] $y] \
        [list $x [expr {$y0 - 2000}]] [list $x [expr {$y1 + 2000}]]]
      return [lindex [lsort -integer -index 0 [lmap move $moves {list [distance $move $point] $move}]] 0 1]
    }
  }
  return $point
}

set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# NETLIST EDITS
proc inputs_on {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock input"
}

proc sink_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [center_of [$iterm getInst]] x y
  }
  return [list $iterm $x $y]
}

proc is_gate {inst} {
  return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

proc place_at {inst point} {
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer clkbuf_NAME driving the new net clknet_NAME. The port-skew script finds a built tree
# by the clkbuf_ prefix.
proc new_buffer {master name input point} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] clkbuf_$name]
  set net [new_net clknet_$name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  place_at $inst $point
  return $net
}

proc move_sinks {items net} {
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc copy_gate {gate input point} {
  global gate_copies
  set name [$gate getName]
  incr gate_copies($name)
  set copy [odb::dbInst_create [ord::get_db_block] [$gate getMaster] ${name}_copy_$gate_copies($name)]
  foreach pin {GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$copy findITerm CLK] connect $input
  set net [new_net "[[[$gate findITerm GCLK] getNet] getName]_copy_$gate_copies($name)"]
  [$copy findITerm GCLK] connect $net
  place_at $copy $point
  return $net
}

# LAST LEVELS
# Every register sits three cells below a head: the head (a clock gate, or a buf_1 where there
# is no gate), a buf_16 driver beside it and a buf_8 for at most eight registers. The buf_1 has
# the gate's drive and transition, so gated and ungated registers come out level at every corner.
# Registers are first split into last-level groups, and those into groups of one head each.
proc head_groups {items} {
  global clock_leaf_sinks clock_leaf_span clock_group_leaves clock_group_span microns
  set leaves {}
  foreach leaf [split_groups $items $clock_leaf_sinks [expr {$clock_leaf_span * $microns}]] {
    lappend leaves [list $leaf {*}[centroid $leaf]]
  }
  set groups {}
  foreach group [split_groups $leaves $clock_group_leaves [expr {$clock_group_span * $microns}]] {
    lappend groups [lmap leaf $group {lindex $leaf 0}]
  }
  return $groups
}

proc add_group {head leaves {sized 1}} {
  global clock_driver clock_leaf group_count leaf_count sized_groups
  set driver [new_buffer $clock_driver driver_[incr group_count] $head [centroid [concat {*}$leaves]]]
  set last {}
  foreach leaf $leaves {
    set net [new_buffer $clock_leaf last_[incr leaf_count] $driver [centroid $leaf]]
    move_sinks $leaf $net
    lappend last [[$net getFirstOutput] getInst]
  }
  if {$sized} {
    lappend sized_groups [list [[$driver getFirstOutput] getInst] $last]
  }
}

proc build_groups {root} {
  global clock_head port_member group_count
  set ungated {}
  foreach iterm [inputs_on $root] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      set items {}
      set gclk [[$inst findITerm GCLK] getNet]
      foreach sink [inputs_on $gclk] {
        if {![info exists port_member([[$sink getInst] getName])]} {
          lappend items [sink_item $sink]
        }
      }
      set first 1
      foreach group [head_groups $items] {
        set point [centroid [concat {*}$group]]
        if {$first} {
          place_at $inst $point
          add_group $gclk $group
          set first 0
        } else {
          add_group [copy_gate $inst $root $point] $group
        }
      }
    } elseif {![string match sg13g2_mux2* [[$inst getMaster] getName]] && ![string match clkbuf_* [$inst getName]] \
        && ![info exists port_member([$inst getName])]} {
      lappend ungated [sink_item $iterm]
    }
  }
  foreach group [head_groups $ungated] {
    add_group [new_buffer $clock_head head_[incr group_count] $root [centroid [concat {*}$group]]] $group
  }
}

# PORT GROUPS
# An interface's port registers and its forwarded-clock register hang below one buf_16 placed
# between them, each branch with a head, driver and last level of its own.
proc build_port_group {name forwarded registers root} {
  global clock_driver clock_head
  set branches {}
  foreach register $registers {
    set gate [[[[$register findITerm CLK] getNet] getFirstOutput] getInst]
    if {![is_gate $gate]} {
      error "port register [$register getName] is not behind a clock gate"
    }
    dict lappend branches [$gate getName] [sink_item [$register findITerm CLK]]
  }
  set forwarded_item [sink_item [$forwarded findITerm CLK]]
  set points [list $forwarded_item]
  dict for {gate items} $branches {
    lappend points [list {} {*}[centroid $items]]
  }
  set driver [new_buffer $clock_driver port_$name $root [legal_point [centroid $points]]]
  add_group [new_buffer $clock_head port_${name}_forwarded $driver [lrange $forwarded_item 1 2]] [list [list $forwarded_item]] 0
  dict for {gate items} $branches {
    set inst [[ord::get_db_block] findInst $gate]
    set gclk [[$inst findITerm GCLK] getNet]
    set groups [head_groups $items]
    if {[llength [inputs_on $gclk]] == [llength $items]} {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $driver
      place_at $inst [centroid [concat {*}[lindex $groups 0]]]
      add_group $gclk [lindex $groups 0] 0
      set groups [lrange $groups 1 end]
    }
    foreach group $groups {
      add_group [copy_gate $inst $driver [centroid [concat {*}$group]]] $group 0
    }
  }
}

proc launch_registers {ports} {
  set found {}
  foreach pin [get_fanin -to [get_ports $ports] -startpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend found [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
  }
  return $found
}

proc capture_registers {ports} {
  set found {}
  foreach pin [get_fanout -from [get_ports $ports] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend found [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
  }
  return $found
}

# name, forwarded clock, capture ports, launch ports
set interfaces {
  wobble clkout_adc  {wb_data[*]}                  {}
  laser  clkout_ld   {}                            {ld_code[*]}
  host   clkout_host {wr_data[*] wr_valid so_ready} {wr_ready so_data[*] so_valid}
}
set port_groups {}
foreach {name forwarded capture launch} $interfaces {
  set found [launch_registers $forwarded]
  if {[llength $found] != 1} {
    error "$forwarded is launched by [llength $found] registers, not one"
  }
  set registers {}
  if {[llength $capture]} {
    lappend registers {*}[capture_registers $capture]
  }
  if {[llength $launch]} {
    lappend registers {*}[launch_registers $launch]
  }
  dict set port_groups $name [list [lindex $found 0] [lsort -unique $registers]]
  foreach inst [concat [lindex $found 0] $registers] {
    set port_member([$inst getName]) $name
  }
}

# Registers that launch into a port register keep the tree cells of release 1.3 below their
# heads, like the port groups, so that the port paths keep their launch clock (the worst setup
# path runs from the write-strategy table into ld_code).
foreach name [array names port_member] {
  set pins [lmap pin [get_pins -of_objects [get_cells $name]] {expr {[get_property $pin lib_pin_name] eq "D" ? $pin : [continue]}}]
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    if {[get_property $start lib_pin_name] eq "CLK"} {
      set port_launch([[sta::sta_to_db_inst [get_cells -of_objects $start]] getName]) 1
    }
  }
}
puts "PORT LAUNCH [array size port_launch] registers with a path into a port register"

# FORWARDED-CLOCK REGISTERS AT THEIR PADS
# The placer leaves them by the phase counter (clkout_adc 1.6 mm from its pad), so each is moved
# to the core edge opposite its pad before its group is built.
foreach {name forwarded capture launch} $interfaces {
  set register [lindex [dict get $port_groups $name] 0]
  foreach iterm [[[$block findBTerm $forwarded] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      lassign [center_of [$iterm getInst]] x y
    }
  }
  set x [expr {min(max($x, [$core xMin] + 10 * $microns), [$core xMax] - 10 * $microns)}]
  set y [expr {min(max($y, [$core yMin] + 10 * $microns), [$core yMax] - 10 * $microns)}]
  place_at $register [list $x $y]
  puts [format "FORWARDED %s register at %.1f %.1f" $forwarded [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
}

# GATE COPIES AND LAST LEVELS
# The test clock multiplexers' outputs get the same groups as the core clock net.
set root [[[$block findInst u_pad_s_clk_core] findITerm p2c] getNet]
set muxes {}
foreach iterm [inputs_on $root] {
  if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
    lappend muxes [$iterm getInst]
  }
}
set group_count 0
set sized_groups {}
set leaf_count 0
dict for {name members} $port_groups {
  build_port_group $name {*}$members $root
}
foreach net [concat [list $root] [lmap mux $muxes {[$mux findITerm X] getNet}]] {
  build_groups $net
}
puts "CLOCK GROUPS $group_count heads and port branches, $leaf_count last-level buffers"

# HEAD COUNT
# The top tree has clock_tree_fanout heads below each bottom buffer and a level more for every
# doubling, so one head over clock_head_limit adds a whole level of buf_16.
set head_count 0
foreach iterm [inputs_on $root] {
  set inst [$iterm getInst]
  if {$inst ni $muxes && ![string match clkbuf_port_* [$inst getName]]} {
    incr head_count
  }
}
puts "HEADS $head_count on the clk_core root, limit $clock_head_limit"
if {$head_count > $clock_head_limit} {
  error "$head_count heads on the clk_core root, over the limit of $clock_head_limit"
}

# SIZING BELOW THE HEADS
# Outside the port groups, each last-level buffer and driver is the smallest cell whose output
# transition at typical stays within 80 ps at its load: the input pins plus the clock
# wire over the half-perimeter of the pins. A group with a port launch register keeps its
# cells. A group that clocks an SRAM keeps its driver, since the macro's clock pin moves up to
# it: with the driver's delay alone the macro stays ahead of the registers that capture its
# read data, and its head is not padded.
proc net_load {net} {
  global rc_clock microns
  set load 0.0
  set items {}
  foreach iterm [$net getITerms] {
    lappend items [sink_item $iterm]
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set pin [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
      set load [expr {$load + [get_property $pin capacitance]}]
    }
  }
  return [expr {$load + [lindex $rc_clock 1] * [span $items] / double($microns)}]
}

proc smallest_cell {cells load} {
  foreach {master limit} $cells {
    if {$load <= $limit} {
      return $master
    }
  }
  return $master
}

proc resize {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}

proc clocks_macro {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc launches_port {net} {
  global port_launch
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [info exists port_launch([[$iterm getInst] getName])]} {
      return 1
    }
  }
  return 0
}

# All last-level buffers of a group take one size, the one its heaviest leaf needs, so that the
# spread below a head follows the load alone.
set resized {}
set kept 0
set macro_drivers 0
foreach entry $sized_groups {
  lassign $entry driver last
  set nets [lmap leaf $last {[$leaf getFirstOutput] getNet}]
  if {[llength [lmap net $nets {expr {[launches_port $net] ? 1 : [continue]}}]]} {
    incr kept
    continue
  }
  set load [tcl::mathfunc::max {*}[lmap net $nets {net_load $net}]]
  set master [smallest_cell $clock_leaf_sizes $load]
  foreach leaf $last {
    resize $leaf $master
    dict incr resized $master
  }
  if {[llength [lmap net $nets {expr {[clocks_macro $net] ? 1 : [continue]}}]]} {
    incr macro_drivers
    continue
  }
  set master [smallest_cell $clock_driver_sizes [net_load [[$driver getFirstOutput] getNet]]]
  resize $driver $master
  dict incr resized $master
}
puts "SIZING below the heads: $resized; $kept groups kept with a register that launches into a port register, $macro_drivers drivers kept for an SRAM"
set_placement_padding -global -left 1 -right 1
detailed_placement

# TOP TREE
# A binary tree of buf_16 over the heads, halved by count so that every head is at the same
# depth, each parent halfway between its children. The trunk from the pad has a buffer every
# clock_trunk_step.
proc tree_split {items levels depth} {
  global node node_count
  set id [incr node_count]
  set node($id,depth) $depth
  if {$levels == 0} {
    set node($id,items) $items
    set node($id,point) [legal_point [centroid $items]]
    return $id
  }
  set node($id,children) [lmap half [bisect $items 2] {tree_split $half [expr {$levels - 1}] [expr {$depth + 1}]}]
  lassign [lmap child $node($id,children) {set node($child,point)}] a b
  set node($id,point) [legal_point [list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]]]
  return $id
}

# tree_nets(DEPTH) lists the main tree's nets by the depth of their driver.
proc tree_build {id input {main 1}} {
  global node tree_nets clock_buffer buffer_count
  set net [new_buffer $clock_buffer tree_[incr buffer_count] $input $node($id,point)]
  if {$main} {
    lappend tree_nets($node($id,depth)) [list $net {*}$node($id,point)]
  }
  if {[info exists node($id,items)]} {
    move_sinks $node($id,items) $net
  } else {
    foreach child $node($id,children) {
      tree_build $child $net $main
    }
  }
}

proc tree_levels {count} {
  global clock_tree_fanout
  set levels 0
  while {$count > $clock_tree_fanout * (1 << $levels)} {
    incr levels
  }
  return $levels
}

proc nearest_net {depth point} {
  global tree_nets
  set best [lindex [lsort -integer -index 0 [lmap entry $tree_nets($depth) {
    list [distance [lrange $entry 1 2] $point] [lindex $entry 0]}]] 0 1]
  return $best
}

proc heads_on {net} {
  set items {}
  foreach iterm [inputs_on $net] {
    set inst [$iterm getInst]
    if {![string match sg13g2_mux2* [[$inst getMaster] getName]] && ![string match clkbuf_port_* [$inst getName]]} {
      lappend items [sink_item $iterm]
    }
  }
  return $items
}

set node_count 0
set buffer_count 0
set heads [heads_on $root]
set levels [tree_levels [llength $heads]]
set top [tree_split $heads $levels 0]
lassign [center_of [$block findInst u_pad_s_clk_core]] pad_x pad_y
set trunk_start [list $pad_x [expr {[$core yMin] + 5 * $microns}]]
set trunk_length [distance $trunk_start $node($top,point)]
set trunk_buffers [expr {int($trunk_length / ($clock_trunk_step * $microns))}]
set input $root
for {set index 1} {$index <= $trunk_buffers} {incr index} {
  set fraction [expr {double($index) / ($trunk_buffers + 1)}]
  set point [legal_point [lmap start $trunk_start end $node($top,point) {expr {int($start + $fraction * ($end - $start))}}]]
  set input [new_buffer $clock_buffer trunk_$index $input $point]
}
tree_build $top $input
puts "TOP TREE [llength $heads] heads, $levels levels below the root, $trunk_buffers trunk buffers, $buffer_count tree buffers"

# A port driver takes the place of a bottom tree buffer.
foreach name [dict keys $port_groups] {
  set driver [$block findInst clkbuf_port_$name]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect [nearest_net [expr {$levels - 1}] [center_of $driver]]
}

# A test clock multiplexer gets a small tree of its own and takes the place of the tree buffer
# at the depth that puts its heads level with the others. It carries clk_core only in shift.
# A buf_16 beside the multiplexer drives the wire to its tree: on the release run the
# sg13g2_mux2_1 of rc_clk drove 308 fF to its tree's top buffer itself, at 1.94 ns of slew and
# 1.45 ns of delay, which put the rc_capture registers 1.97 ns after the mean clk_core arrival
# in shift against sign-off's port-skew bar of 1.5 ns.
set mux_buffers 0
foreach mux $muxes {
  set net [[$mux findITerm X] getNet]
  set items [heads_on $net]
  set mux_levels [expr {max(1, [tree_levels [llength $items]])}]
  set output [new_buffer $clock_driver mux_[incr mux_buffers] $net [legal_point [center_of $mux]]]
  tree_build [tree_split $items [expr {$mux_levels - 1}] 0] $output 0
  set depth [expr {max(0, $levels - $mux_levels - 1)}]
  [$mux findITerm A1] disconnect
  [$mux findITerm A1] connect [nearest_net $depth [center_of $mux]]
  puts "TEST CLOCK MULTIPLEXER [$mux getName]: [llength $items] heads, $mux_levels levels"
}
detailed_placement

# FANOUT
# Liberty's fanout limit of 8 binds clock nets too.
proc check_clock_fanout {} {
  global clock_leaf_sinks
  set worst 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"} {
      set fanout [llength [inputs_on $net]]
      if {$fanout > $worst} {
        set worst $fanout
        set widest [$net getName]
      }
    }
  }
  puts "TREE largest clock net fanout $worst ($widest)"
  if {$worst > $clock_leaf_sinks} {
    error "clock net $widest drives $worst loads, over the limit of $clock_leaf_sinks"
  }
}
check_clock_fanout

# TREE FIGURES
# Mean of the early and late rising arrival at every register clock pin of clk_core, and the
# clock-pin slew, per corner.
proc clock_pin_arrivals {} {
  global sta_pin
  sta::worst_slack -max
  set found {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set sta_pin($iterm) $pin
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ clk_core \^ \(clock prop\)} [$path tag] -> corner]} continue
        set time [expr {1e9 * [$path arrival]}]
        if {[dict exists $found $iterm $corner $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $iterm $corner $side]]
        }
        dict set found $iterm $corner $side $time
      }
      $paths finish
    }
  }
  set arrivals {}
  dict for {iterm corners} $found {
    dict for {corner times} $corners {
      dict set arrivals $corner $iterm [expr {([dict get $times min] + [dict get $times max]) / 2.0}]
    }
  }
  return $arrivals
}

proc report_tree {label} {
  global clock_slew_limit sta_pin
  set arrivals [clock_pin_arrivals]
  foreach corner {slow typ fast} {
    set scene [list [sta::find_scene $corner]]
    set times [dict values [dict get $arrivals $corner]]
    set ungated {}
    set worst_slew 0.0
    set slow_pins 0
    dict for {iterm time} [dict get $arrivals $corner] {
      set vertex [lindex [$sta_pin($iterm) vertices] 0]
      set slew [expr {max([$vertex slew_scenes_string rise $scene max 0 4], [$vertex slew_scenes_string fall $scene max 0 4])}]
      set worst_slew [expr {max($worst_slew, $slew)}]
      if {$slew > $clock_slew_limit} {
        incr slow_pins
      }
      set head [[[$iterm getNet] getFirstOutput] getInst]
      set head [[[[clock_input $head] getNet] getFirstOutput] getInst]
      set head [[[[clock_input $head] getNet] getFirstOutput] getInst]
      if {![is_gate $head]} {
        lappend ungated $time
      }
    }
    set sorted [lsort -real $times]
    set count [llength $sorted]
    puts [format "%s %s registers %d insertion mean %.3f min %.3f max %.3f skew %.3f (%.3f from 1st to 99th percentile) ungated mean %.3f slew worst %.0f ps, %d pins over %.0f ps" \
      $label $corner $count [expr {[tcl::mathop::+ {*}$times] / $count}] [lindex $sorted 0] [lindex $sorted end] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}] \
      [expr {[lindex $sorted [expr {99 * ($count - 1) / 100}]] - [lindex $sorted [expr {($count - 1) / 100}]]}] \
      [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}] [expr {1000 * $worst_slew}] $slow_pins [expr {1000 * $clock_slew_limit}]]
  }
  return $arrivals
}

# BALANCE
# Wire lengths differ between parts of the tree where the heads are dense and where they are
# sparse, and where a tree buffer had to leave a macro's area. Buffers are added in front of
# the earliest subtrees, at the highest node where all its registers still need the delay, up to
# the clock_balance_quantile of the arrivals at typical. A head or port driver that is later
# than that is first moved to the nearby tree net whose arrival best makes up for it.
proc is_tree_node {inst} {
  set name [$inst getName]
  return [expr {[string match clkbuf_tree_* $name] || [string match clkbuf_trunk_* $name] || [string match clkbuf_pad_* $name] \
    || ([string match clkbuf_port_* $name] && ![string match *_forwarded $name])}]
}

proc registers_below {net} {
  set found {}
  foreach iterm [inputs_on $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_sdfrbp* [$master getName]] || [string match sg13g2_dl* [$master getName]]} {
      lappend found $iterm
    } else {
      lappend found {*}[registers_below [[$inst getFirstOutput] getNet]]
    }
  }
  return $found
}

proc mean_arrival {inst} {
  global typical
  set times {}
  foreach iterm [registers_below [[$inst getFirstOutput] getNet]] {
    if {[dict exists $typical $iterm]} {
      lappend times [dict get $typical $iterm]
    }
  }
  if {![llength $times]} {
    return {}
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc output_arrival {inst} {
  set vertex [lindex [[get_pins "[$inst getName]/X"] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set time {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ typ \S+ clk_core \^} [$path tag]]} {
      set time [expr {1e9 * [$path arrival]}]
    }
  }
  $paths finish
  return $time
}

# need(name): the least delay that every register below still lacks
proc collect_need {inst target} {
  global need
  set least 1e9
  foreach iterm [inputs_on [[$inst getFirstOutput] getNet]] {
    set child [$iterm getInst]
    if {[is_tree_node $child]} {
      set value [collect_need $child $target]
    } else {
      set time [mean_arrival $child]
      if {$time eq ""} continue
      set value [expr {$target - $time}]
      # A head that clocks an SRAM is never delayed, so the macro stays ahead of the registers
      # that capture its read data.
      if {[llength [lmap iterm [registers_below [[$child getFirstOutput] getNet]] {
          expr {[[[$iterm getInst] getMaster] isBlock] ? 1 : [continue]}}]]} {
        set value 0.0
      }
      set need([$child getName]) $value
    }
    set least [expr {min($least, $value)}]
  }
  set need([$inst getName]) $least
  return $least
}

proc pad_tree {inst given} {
  global need clock_pad_step clock_pad_buffer pad_count
  if {$need([$inst getName]) > 100} return
  set count [expr {int(floor(($need([$inst getName]) - $given) / $clock_pad_step + 0.5))}]
  if {$count > 0} {
    set input [clock_input $inst]
    set net [$input getNet]
    for {set index 0} {$index < $count} {incr index} {
      set net [new_buffer $clock_pad_buffer pad_[incr pad_count] $net [center_of $inst]]
    }
    $input disconnect
    $input connect $net
    set given [expr {$given + $count * $clock_pad_step}]
  }
  if {[is_tree_node $inst]} {
    foreach iterm [inputs_on [[$inst getFirstOutput] getNet]] {
      set child [[$iterm getInst] getName]
      if {[info exists need($child)]} {
        pad_tree [$iterm getInst] $given
      }
    }
  }
}

set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set typical [dict get [report_tree BUILT] typ]
set sorted [lsort -real [dict values $typical]]
set target [lindex $sorted [expr {int($clock_balance_quantile * ([llength $sorted] - 1))}]]
puts [format "BALANCE target %.3f ns at typical" $target]
set tree_outputs {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_tree_* [$inst getName]] && [llength [inputs_on [[$inst getFirstOutput] getNet]]] < $clock_leaf_sinks} {
    set time [output_arrival $inst]
    if {$time ne ""} {
      lappend tree_outputs [list $inst $time]
    }
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![is_gate $inst] && ![string match clkbuf_head_* [$inst getName]]
      && !([string match clkbuf_port_* [$inst getName]] && ![string match *_forwarded [$inst getName]])} continue
  set parent [[[clock_input $inst] getNet] getFirstOutput]
  if {$parent eq "NULL" || ![is_tree_node [$parent getInst]]} continue
  set time [mean_arrival $inst]
  if {$time eq "" || $time - $target < $clock_pad_step} continue
  set wanted [expr {[output_arrival [$parent getInst]] - ($time - $target)}]
  # A tree net takes moved heads only up to the fanout limit.
  set best [lindex [lsort -real -index 0 [lmap entry $tree_outputs {
    expr {[distance [center_of [lindex $entry 0]] [center_of $inst]] <= $clock_hook_span * $microns
      && [llength [inputs_on [[[lindex $entry 0] getFirstOutput] getNet]]] < $clock_leaf_sinks
      ? [list [expr {abs([lindex $entry 1] - $wanted)}] [lindex $entry 0]] : [continue]}}]] 0 1]
  if {$best ne "" && $best ne [$parent getInst]} {
    [clock_input $inst] disconnect
    [clock_input $inst] connect [[$best getFirstOutput] getNet]
    incr moved
  }
}
puts "BALANCE $moved late heads and port drivers moved to earlier tree nets"
estimate_parasitics -placement
set pad_count 0
foreach pass {1 2} {
  set typical [dict get [clock_pin_arrivals] typ]
  array unset need
  set first [[lindex [inputs_on $root] 0] getInst]
  collect_need $first $target
  pad_tree $first 0.0
  puts "BALANCE pass $pass, $pad_count buffers in all"
  detailed_placement
  estimate_parasitics -placement
}

# SRAM CLOCKS
# The SRAM read paths are the longest in the design: A_CLK to A_DOUT alone is 7.75 ns of the
# 9.43 ns period at slow, and the clean run of commit 8ff29d2 missed setup by 0.169 ns from
# u_buf0_ram3's A_DOUT to its rdata registers. Each macro's clock pin is the latest sink of
# the tree (3.31 to 3.48 ns at slow on placement parasitics, against a register mean of
# 3.25 ns), while the paths into the macro have more than 3 ns of slack. Each A_CLK is moved
# from its last-level buf_8 to that buffer's input net, the buf_16 driver's output, which
# leaves the clock gate in front of it and takes the macro about 0.1 ns earlier at a clock-pin
# slew of at most 85 ps (a trial on the clock tree of the same run). The head's output itself
# was tried as well: the clock gate cell then drives the macro pin at up to 533 ps.
set sram_clocks 0
set sram_drivers 0
set sram_leaves 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  set leaf [[[$pin getNet] getFirstOutput] getInst]
  if {![string match clkbuf_last_* [$leaf getName]]} {
    error "SRAM clock pin of [$inst getName] is driven by [$leaf getName], not a last-level buffer"
  }
  set target [[$leaf findITerm A] getNet]
  # A driver that already has its fanout of last-level buffers gets a buf_16 beside it for the
  # macro alone, from the same clock gate output, so the macro is still one buffer below the gate.
  if {[llength [inputs_on $target]] >= $clock_leaf_sinks} {
    set driver [[$target getFirstOutput] getInst]
    set target [new_buffer $clock_driver sram_[incr sram_drivers] [[$driver findITerm A] getNet] [center_of $driver]]
  }
  $pin disconnect
  $pin connect $target
  incr sram_clocks
  # A last-level buffer that clocked the macro alone is removed with its net.
  set net [[$leaf getFirstOutput] getNet]
  if {![llength [inputs_on $net]]} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
    incr sram_leaves
  }
}
puts "SRAM CLOCKS $sram_clocks macro clock pins moved one level up, $sram_drivers of them to a buffer of their own, $sram_leaves last-level buffers removed"

# PORT BUDGETS ON THE TREE
# The SDC is read again once the tree is built, so the port delays count from the mean clock
# arrival at the interface registers.
read_constraints func
skip_forwarded_hold
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree TREE
print_slack TREE

# TIMING REPAIR
repair_electrical
free_scan_enable
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage
report_tree TREE
check_clock_fanout

# DEPTH
# Every register clock pin is three cells below a head: a clock gate, or a buf_1 where there is
# none.
proc head_depth {iterm} {
  set depth 0
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  while {![is_gate $inst] && ![string match clkbuf_head_* [$inst getName]] && ![string match clkbuf_port_*_forwarded [$inst getName]]} {
    incr depth
    set driver [[[clock_input $inst] getNet] getFirstOutput]
    if {$driver eq "NULL" || $depth > 8} {
      return -1
    }
    set inst [$driver getInst]
  }
  return [expr {$depth + 1}]
}
set depths {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set depth [head_depth $iterm]
  dict lappend depths $depth [[$iterm getInst] getName]
}
dict for {depth names} $depths {
  puts "DEPTH [llength $names] register clock pins $depth cells below a head"
}
if {[dict keys $depths] ne {3}} {
  error "register clock pins not three cells below a head: [dict keys $depths]"
}

write_checkpoint 4_cts

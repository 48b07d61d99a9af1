# Clock tree structure

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Keep clock cells off the SRAMs
set ::clock_keepouts {}
set keepout_margin [expr {round(4 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::clock_keepouts [list [expr {[$box xMin] - $keepout_margin}] [expr {[$box yMin] - $keepout_margin}] \
      [expr {[$box xMax] + $keepout_margin}] [expr {[$box yMax] + $keepout_margin}]]
  }
}
set ::clock_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Move a point into the core and out of every keep-out, to the nearest free edge
proc free_place {x y} {
  lassign $::clock_core x1 y1 x2 y2
  set x [expr {min(max($x, $x1), $x2)}]
  set y [expr {min(max($y, $y1), $y2)}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::clock_keepouts {
      lassign $box bx1 by1 bx2 by2
      if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
        set options {}
        if {$bx1 > $x1} { lappend options [list [expr {$x - $bx1}] $bx1 $y] }
        if {$bx2 < $x2} { lappend options [list [expr {$bx2 - $x}] $bx2 $y] }
        if {$by1 > $y1} { lappend options [list [expr {$y - $by1}] $x $by1] }
        if {$by2 < $y2} { lappend options [list [expr {$by2 - $y}] $x $by2] }
        lassign [lindex [lsort -real -index 0 $options] 0] distance x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# Make a clock buffer centred on a point, driving a new clock net
proc clock_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  lassign [free_place $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Mean place of a list of pins
proc pin_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Move load pins onto another net
proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc port_place {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set trunk_cell $::env(CLOCK_TRUNK_CELL)
set spacing [expr {$::env(CLOCK_TRUNK_SPACING) * $dbu}]
set tree_nets {}
set trunk_nets {}

# Core clock sinks and their centre
# The clock gates of the core are set apart: they hang on the branches of the H-tree below.
set core_net [$block findNet clk_core]
set core_sinks {}
set core_gates {}
foreach iterm [clock_loads $core_net] {
  if {[[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    lappend core_gates $iterm
  } else {
    lappend core_sinks $iterm
  }
}
lassign [pin_centre $core_sinks] centre_x centre_y
lassign [free_place $centre_x $centre_y] hub_x hub_y

# Spread the H-tree taps by the mean distance of the sinks from the centre
set reach_x 0.0
set reach_y 0.0
foreach iterm $core_sinks {
  lassign [pin_place $iterm] x y
  set reach_x [expr {$reach_x + abs($x - $hub_x)}]
  set reach_y [expr {$reach_y + abs($y - $hub_y)}]
}
set reach_x [expr {$reach_x / [llength $core_sinks]}]
set reach_y [expr {$reach_y / [llength $core_sinks]}]

# Lay the trunk from the corner pin to the centre
# Take the L-shaped way whose repeaters land closest to their ideal places.
lassign [port_place clk_core] pin_x pin_y
set length [expr {abs($hub_x - $pin_x) + abs($hub_y - $pin_y)}]
set segments [expr {max(1, int(ceil($length / $spacing)))}]
set best {}
foreach corner [list [list $pin_x $hub_y] [list $hub_x $pin_y]] {
  set points {}
  set shift 0.0
  for {set index 0} {$index < $segments} {incr index} {
    set along [expr {$length * $index / $segments}]
    lassign $corner corner_x corner_y
    set first [expr {abs($corner_x - $pin_x) + abs($corner_y - $pin_y)}]
    if {$along <= $first} {
      set fraction [expr {$first > 0 ? $along / $first : 0.0}]
      set x [expr {$pin_x + ($corner_x - $pin_x) * $fraction}]
      set y [expr {$pin_y + ($corner_y - $pin_y) * $fraction}]
    } else {
      set rest [expr {$length - $first}]
      set fraction [expr {($along - $first) / $rest}]
      set x [expr {$corner_x + ($hub_x - $corner_x) * $fraction}]
      set y [expr {$corner_y + ($hub_y - $corner_y) * $fraction}]
    }
    lassign [free_place $x $y] free_x free_y
    set shift [expr {$shift + abs($free_x - $x) + abs($free_y - $y)}]
    lappend points [list $x $y]
  }
  if {$best eq "" || $shift < [lindex $best 0]} {
    set best [list $shift $points]
  }
}
set driver $core_net
set index 0
foreach point [lindex $best 1] {
  set driver [clock_buffer clock_trunk$index $trunk_cell {*}$point $driver]
  lappend trunk_nets $driver
  incr index
}

# Build the H-tree from the centre to four taps
set hub [clock_buffer clock_hub $trunk_cell $hub_x $hub_y $driver]
lappend trunk_nets $hub
foreach side {west east} sign {-1 1} {
  set branch_x [expr {$hub_x + $sign * $reach_x}]
  set branch($side) [clock_buffer clock_$side $trunk_cell $branch_x $hub_y $hub]
  lappend trunk_nets $branch($side)
  foreach level {south north} level_sign {-1 1} {
    set tap_y [expr {$hub_y + $level_sign * $reach_y}]
    set tap($side$level) [clock_buffer clock_tap_$level$side $trunk_cell $branch_x $tap_y $branch($side)]
    lappend tree_nets $tap($side$level)
  }
}

# Hang every core sink on the tap of its quarter
foreach iterm $core_sinks {
  lassign [pin_place $iterm] x y
  set side [expr {$x < $hub_x ? "west" : "east"}]
  set level [expr {$y < $hub_y ? "south" : "north"}]
  move_loads [list $iterm] $tap($side$level)
}

# Place each core clock gate at the centre of the flops that it clocks
foreach iterm $core_gates {
  set gate [$iterm getInst]
  set master [$gate getMaster]
  lassign [free_place {*}[pin_centre [clock_loads [[$gate findITerm GCLK] getNet]]]] x y
  $gate setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
}

# Drive the core clock gates from the branches, eight gates a driver
# A gate with the tree below it then takes about as long as a tap with its tree, so the gated
# flops stay close to the rest of the core.
set group 0
set gates $core_gates
while {[llength $gates] > 0} {
  set by_reach [lsort -real -decreasing -index 0 [lmap iterm $gates {
    list [distance [pin_place $iterm] [list $hub_x $hub_y]] $iterm
  }]]
  set seed [pin_place [lindex $by_reach 0 1]]
  set by_distance [lsort -real -index 0 [lmap iterm $gates { list [distance [pin_place $iterm] $seed] $iterm }]]
  set members [lmap entry [lrange $by_distance 0 7] { lindex $entry 1 }]
  set gates [lmap entry [lrange $by_distance 8 end] { lindex $entry 1 }]
  lassign [pin_centre $members] group_x group_y
  set side [expr {$group_x < $hub_x ? "west" : "east"}]
  set gate_net [clock_buffer clock_core_gates$group $::env(CLOCK_DRIVER_CELL) $group_x $group_y $branch($side)]
  move_loads $members $gate_net
  foreach iterm $members {
    lappend tree_nets [[[$iterm getInst] findITerm GCLK] getNet]
  }
  incr group
}

# Give the trunk and the H-tree the upper layers at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets [lmap net $trunk_nets { $net getName }]]

# Root each lane tree at its pin
# The root drives the drivers of the entry clock gates directly, eight gates each, and one
# buffer for the ungated flops. The tool builds the trees behind the gates and that buffer.
foreach lane {0 1 2 3} {
  set lane_net [$block findNet rx_clk$lane]
  set gates {}
  set flops {}
  foreach iterm [clock_loads $lane_net] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
      lappend gates $iterm
    } else {
      lappend flops $iterm
    }
  }
  lassign [port_place rx_clk$lane] pin_x pin_y
  set root [clock_buffer clock_lane${lane}_root $::env(CLOCK_LANE_ROOT_CELL) $pin_x $pin_y $lane_net]

  # Place each entry clock gate at the centre of its storage flops
  # Placement leaves the gates beside their enable logic, up to 550 um from the flops that they
  # clock, and the single-strength gate then drives that wire itself.
  foreach iterm $gates {
    set gate [$iterm getInst]
    set master [$gate getMaster]
    lassign [free_place {*}[pin_centre [clock_loads [[$gate findITerm GCLK] getNet]]]] x y
    $gate setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  }

  # Group the gates by place into sets of eight, the farthest from the pin first
  set group 0
  while {[llength $gates] > 0} {
    set by_reach [lsort -real -decreasing -index 0 [lmap iterm $gates {
      list [distance [pin_place $iterm] [list $pin_x $pin_y]] $iterm
    }]]
    set seed [pin_place [lindex $by_reach 0 1]]
    set by_distance [lsort -real -index 0 [lmap iterm $gates { list [distance [pin_place $iterm] $seed] $iterm }]]
    set members [lmap entry [lrange $by_distance 0 7] { lindex $entry 1 }]
    set gates [lmap entry [lrange $by_distance 8 end] { lindex $entry 1 }]
    set gate_net [clock_buffer clock_lane${lane}_gates$group $::env(CLOCK_GATE_DRIVER_CELL) {*}[pin_centre $members] $root]
    move_loads $members $gate_net
    foreach iterm $members {
      lappend tree_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
    incr group
  }

  # Delay the ungated flops by about one clock gate, so that they meet the gated ones
  set flop_centre [pin_centre $flops]
  set lag $root
  set stage 0
  foreach cell $::env(CLOCK_LANE_LAG_CELLS) {
    set lag [clock_buffer clock_lane${lane}_lag$stage $cell {*}$flop_centre $lag]
    incr stage
  }
  set flop_net [clock_buffer clock_lane${lane}_flops $::env(CLOCK_DRIVER_CELL) {*}$flop_centre $lag]
  move_loads $flops $flop_net
  lappend tree_nets $flop_net
}

# Leave the host tree to the tool
lappend tree_nets [$block findNet hclk]

# Build the trees below the taps, gates and roots
# The fanout limit of the Liberty binds every clock net, the roots of these trees too.
set_max_fanout 8 [current_design]
set ::env(CTS_ARGS) [list -clk_nets [lmap net $tree_nets { $net getName }] \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CLOCK_SKEW_BOUND) \
  -max_slew $::env(CLOCK_SINK_SLEW) -apply_ndr none -buf_list $::env(CLOCK_TREE_CELLS)]
puts "Clock tree: trunk of [llength $trunk_nets] nets, [llength $tree_nets] nets left to the tool"

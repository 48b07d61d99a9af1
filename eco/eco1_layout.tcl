# Functional ECO 1 on the routed database

# Load the routed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_BASE_ODB)
read_sdc $::env(ECO1_BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. flow route_modes.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO1_PREFIX)

# Extract the routed wires and scale them for each corner as sign-off does
proc read_scaled_parasitics {stage} {
  set nominal [file join $::env(ECO1_WORK) ${stage}_nominal.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
  foreach {corner scale} $::env(ECO_RC_SCALE) {
    set scaled [file join $::env(ECO1_WORK) ${stage}_${corner}.spef]
    set input [open $nominal]
    set output [open $scaled w]
    set units 0
    while {[gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
        set line "*C_UNIT $scale PF"
        incr units
      }
      puts $output $line
    }
    close $input
    close $output
    if {$units != 1} {
      utl::error FLW 921 "$nominal has $units capacitance unit lines of 1 PF, not one"
    }
    foreach scene [list $corner ${corner}_shift] {
      read_spef -corner $scene $scaled
    }
  }
}

# Give the slack of the worst path that a report names
proc path_slack {args} {
  with_output_to_variable text {report_checks {*}$args -digits 3}
  set slacks [regexp -all -inline -line {^\s*(-?\d+\.\d+)\s+slack} $text]
  if {$slacks eq {}} {
    utl::error FLW 922 "no slack in report_checks $args"
  }
  return [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
}

# Report each scene's worst slack, the transpose inputs' hold and the tower adders' setup
proc eco_slacks {label} {
  set worst(max) 1e9
  set worst(min) 1e9
  foreach corner $::env(CORNERS) {
    foreach scene [list $corner ${corner}_shift] {
      foreach delay {max min} {
        set slack [path_slack -path_delay $delay -scenes $scene]
        set worst($delay) [expr {min($worst($delay), $slack)}]
        puts [format "ECO1: %s, %s %s worst slack %.3f ns" $label $scene \
          [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
      }
    }
  }
  set transpose [get_pins -quiet u_transpose.*/A_DIN*]
  puts [format "ECO1: %s, transpose A_DIN hold slack at fast %.3f ns" $label \
    [path_slack -path_delay min -scenes fast -to $transpose]]
  set towers [get_pins -quiet {u_adder*.tower[*]$*/D}]
  puts [format "ECO1: %s, tower adder setup slack at slow %.3f ns (ring_select %.3f ns)" $label \
    [path_slack -path_delay max -scenes slow -to $towers] \
    [path_slack -path_delay max -scenes slow -from [get_cells {u_adder*.ring_select*}] -to $towers]]
  puts [format "ECO1: %s, worst setup slack %.3f ns, worst hold slack %.3f ns on the sign-off basis" \
    $label $worst(max) $worst(min)]
  return [list $worst(max) $worst(min)]
}

# Record the routed database's cells and wires
set fill_pattern {^sg13g2_(fill|decap)_}
set start_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $fill_pattern $master]} {
    continue
  }
  dict set start_cells [$inst getName] [list $master {*}[$inst getLocation]]
}
set start_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  dict set start_wires [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

# Route in detail and keep the router's violation report
proc route_patch {report} {
  detailed_route -output_drc [file join $::env(ECO1_WORK) $report] -verbose 1
}

read_scaled_parasitics eco1_before
eco_slacks "before the patch"
set tower_pins [get_pins -quiet {u_adder*.tower[*]$*/D}]
set tower_slack_before [path_slack -path_delay max -scenes slow -to $tower_pins]
report_checks -path_delay max -scenes slow -from [get_cells {u_adder*.ring_select*}] \
  -to [get_pins {u_adder*.tower[*]$*/D}] -fields {fanout cap slew} -digits 4
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Open the routes for edits
remove_fillers
global_route -start_incremental

# Read the patch plan
set eco_flops {}
set eco_gates {}
set eco_reconnect {}
set eco_stitches {}
set eco_dead {}
set eco_register_loads {}
source $::env(ECO1_PLAN)
puts "ECO1: plan of [llength $eco_flops] flops, [llength $eco_gates] gates, [llength $eco_reconnect] endpoints"

set changed_nets [dict create]
proc touch {net} {
  dict set ::changed_nets [$net getName] $net
}

# Find a net or cell by the plan's name, whose brackets the database escapes
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  return $net
}
proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 924 "the plan names a cell $name that the database lacks"
  }
  return $inst
}
proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 925 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# Give a plan's target as a net, making new nets and tie cells as needed
set tie_count 0
proc target_net {target x y} {
  global block db dbu prefix tie_count
  lassign $target kind value
  if {$kind eq "const"} {
    set master [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set tie [odb::dbInst_create $block $master ${prefix}tie$tie_count]
    set net [odb::dbNet_create $block ${prefix}tie${tie_count}_net]
    incr tie_count
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $tie setPlacementStatus PLACED
    touch $net
    return $net
  }
  set net [find_net $value]
  if {$net eq "NULL"} {
    if {![string match ${prefix}* $value]} {
      utl::error FLW 923 "the plan names a routed net $value that the database lacks"
    }
    set net [odb::dbNet_create $block $value]
  }
  touch $net
  return $net
}

proc place_new {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Create the new flops and the copied gates
set new_cells {}
foreach flop $eco_flops {
  lassign $flop name cell x y q pins
  set inst [odb::dbInst_create $block [$db findMaster $cell] [db_name $name]]
  place_new $inst $x $y
  [find_pin $inst Q] connect [target_net [list net $q] $x $y]
  foreach {pin target} $pins {
    [find_pin $inst $pin] connect [target_net $target $x $y]
  }
  lappend new_cells $inst
}
foreach gate $eco_gates {
  lassign $gate name cell x y output net pins
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  place_new $inst $x $y
  [find_pin $inst $output] connect [target_net [list net $net] $x $y]
  foreach {pin target} $pins {
    [find_pin $inst $pin] connect [target_net $target $x $y]
  }
  lappend new_cells $inst
}

# Buffer the patch loads on register outputs whose paths are short of slack
# A long new wire on a register output slows every path that the register starts, so those
# loads get a buffer beside the register.
set isolated 0
foreach item $eco_register_loads {
  lassign $item driver name x y loads
  set slack [path_slack -path_delay max -scenes slow -from [get_cells [db_name $driver]]]
  if {$slack >= $::env(ECO1_ISOLATION_SLACK)} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO1_ISOLATION_BUFFER)] ${prefix}isolation$isolated]
  set net [odb::dbNet_create $block ${prefix}isolation${isolated}_net]
  incr isolated
  [find_pin $buffer A] connect [find_net $name]
  [find_pin $buffer X] connect $net
  place_new $buffer $x $y
  lappend new_cells $buffer
  touch $net
  foreach {inst pin} $loads {
    set iterm [find_pin [find_inst $inst] $pin]
    $iterm disconnect
    $iterm connect $net
  }
}
puts "ECO1: $isolated register outputs get a buffer for the patch's loads"

# Count the loads of a net, diodes aside
proc live_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# Find the input of the 1.0 buffer chain that drives a net
# The repair and hold buffers of 1.0 in front of changed endpoints stay, and the patch drives
# the chain's input instead. Sweeping them would delete their nets and make repair buffer the
# new cone again.
proc chain_input {net} {
  set iterm NULL
  while {1} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![dict exists $::start_cells [$driver getName]]
        || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return $iterm
    }
    set iterm [find_pin $driver A]
    set net [$iterm getNet]
    if {$net eq "NULL" || [live_loads $net] != 1 || [$net getSigType] ne "SIGNAL"} {
      return $iterm
    }
  }
}

# Group the changed endpoints by the net that drives them now
set endpoint_groups [dict create]
foreach item $eco_reconnect {
  lassign $item name pin target
  set iterm [find_pin [find_inst $name] $pin]
  set net [$iterm getNet]
  set key [expr {$net eq "NULL" ? "" : [$net getName]}]
  dict lappend endpoint_groups $key [list $iterm $target]
}

# Move the changed endpoints onto the patch, at the chain's input where every load agrees
proc reconnect {iterm target} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  $iterm disconnect
  lassign [$inst getLocation] x y
  $iterm connect [target_net $target [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  if {$old ne "NULL"} {
    lappend ::freed $old
    touch $old
  }
}
set freed {}
set chain_kept 0
dict for {key group} $endpoint_groups {
  set targets [lsort -unique [lmap pair $group {lindex $pair 1}]]
  set head NULL
  if {$key ne "" && [llength $targets] == 1} {
    set net [find_net $key]
    if {[live_loads $net] == [llength $group] && [llength [$net getBTerms]] == 0
        && [$net getSigType] eq "SIGNAL"} {
      set head [chain_input $net]
    }
  }
  if {$head ne "NULL"} {
    reconnect $head [lindex $targets 0]
    incr chain_kept [llength $group]
    continue
  }
  foreach pair $group {
    reconnect {*}$pair
  }
}
puts "ECO1: $chain_kept endpoints keep the buffer chain of 1.0 in front of them"

# Put the new flops into their chains ahead of the flop that followed the link
foreach stitch $eco_stitches {
  lassign $stitch name following
  set flop [find_inst $name]
  set next [find_pin [find_inst $following] SCD]
  touch [$next getNet]
  $next disconnect
  $next connect [[$flop findITerm Q] getNet]
}

# Sweep the cells that drive nothing now
# Clock nets, flops, macros, taps and tie cells of live nets stay, whatever the plan says.
proc keep_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 1
  }
  if {[regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set swept {}
proc sweep {net} {
  global swept
  if {[live_loads $net] > 0 || [$net getSigType] in {CLOCK POWER GROUND}} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [keep_cell $driver]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend swept [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  foreach iterm [$driver getITerms] {
    set out [$iterm getNet]
    if {$out ne "NULL" && [$iterm isOutputSignal] && $out ne $net && [live_loads $out] > 0} {
      return
    }
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$iterm isInputSignal] && [$other getSigType] eq "SIGNAL"} {
      lappend inputs $other
    }
  }
  lappend swept [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach other $inputs {
    touch $other
    sweep $other
  }
}
foreach net $freed {
  if {![catch {$net getName}] && [dict exists $changed_nets [$net getName]]} {
    sweep $net
  }
}
set planned [lsort $eco_dead]
set unplanned [llength [lmap name $swept {expr {[lsearch -sorted $planned $name] < 0 ? $name : [continue]}}]]
puts "ECO1: swept [llength $swept] dead cells, $unplanned of them beyond the plan's [llength $eco_dead]"
set kept {}
foreach name $eco_dead {
  set inst [$block findInst [db_name $name]]
  if {$inst ne "NULL"} {
    lappend kept $name
  }
}
puts "ECO1: [llength $kept] of the plan's dead cells stay in kept buffer chains or with live loads"

# Place the new cells with every other cell held where it is
proc hold_placement {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists ::movable([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}
proc release_placement {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
array set movable {}
foreach inst $new_cells {
  set movable([$inst getName]) 1
}
foreach inst [$block getInsts] {
  if {[string match ${prefix}tie* [$inst getName]]} {
    set movable([$inst getName]) 1
  }
}
set held [hold_placement]
detailed_placement
release_placement $held

# Route the nets whose pins changed
proc destroy_wires {} {
  set count 0
  dict for {name net} $::changed_nets {
    if {[catch {$net getName}]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
puts "ECO1: [dict size $changed_nets] nets with changed pins, [destroy_wires] of them had wires"
global_route -end_incremental
route_patch eco1_patch_drc.rpt

# Time the patched design
read_scaled_parasitics eco1_patched
lassign [eco_slacks "after the patch"] setup_slack hold_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair slew, load and timing on the sign-off basis
# The patch's gates drive the nets that large repair buffers drove before, so the electrical
# repair comes first. A round ends with a detailed route and a new extraction, and the rounds
# go on while a margin is missed, since the routed wires differ from the repair's estimates.
# Every cell of 1.0 is dont_touch during repair, so that repair sizes or buffers only the
# ECO's own cells and no cell of 1.0 changes or moves.
for {set round 1} {$round <= $::env(ECO1_REPAIR_ROUNDS)} {incr round} {
  global_route -start_incremental
  set frozen_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend frozen_cells $inst
    }
  }
  repair_design -verbose
  repair_timing -setup_margin $::env(ECO1_SETUP_MARGIN) -hold_margin $::env(ECO1_HOLD_MARGIN) \
    -hold_beyond 0 -hold_missed_only -skip_cell_moves -verbose
  foreach inst $frozen_cells {
    $inst setDoNotTouch 0
  }
  array unset movable
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      set movable([$inst getName]) 1
    }
  }
  set held [hold_placement]
  detailed_placement
  release_placement $held
  global_route -end_incremental
  route_patch eco1_repair_drc_$round.rpt
  read_scaled_parasitics eco1_repair_$round
  lassign [eco_slacks "after repair round $round"] setup_slack hold_slack
  if {$setup_slack >= $::env(ECO1_SETUP_MARGIN) && $hold_slack >= $::env(ECO1_HOLD_MARGIN)} {
    break
  }
}

# Give the tower adders back their slack of 1.0
# The patch's new wires run beside the adders' long select nets and clock wires, and their
# coupling costs the add's worst path a few tens of picoseconds. Each step upsizes the 1.0 gate
# with the largest delay on the worst path into the tower registers, in place, where the larger
# cell fits into the free sites beside it, until the path has its slack of 1.0 again. The nets of
# a resized cell are routed again.
proc cell_fits {inst} {
  set box [$inst getBBox]
  foreach other [$::block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin]
        && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
      return 0
    }
  }
  set core [$::block getCoreArea]
  return [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}]
}
proc upsize_on_path {pins} {
  with_output_to_variable text {report_checks -path_delay max -scenes slow -to $pins -fields {fanout cap slew} -digits 4}
  set stages {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\d+\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[v^]\s+(\S+)/\S+\s+\((\S+)\)} \
          $line -> delay name master]} {
      lappend stages [list $delay $name $master]
    }
  }
  foreach stage [lsort -real -decreasing -index 0 $stages] {
    lassign $stage delay name master
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      set inst [$::block findInst $name]
    }
    if {$inst eq "NULL" || ![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> base drive]
        || [regexp {^sg13g2_(s?df|dl|s?lgcp)} $master]} {
      continue
    }
    foreach larger {2 4 8} {
      set bigger [$::db findMaster ${base}_$larger]
      if {$larger <= $drive || $bigger eq "NULL"} {
        continue
      }
      set location [$inst getLocation]
      replace_cell $name ${base}_$larger
      $inst setLocation {*}$location
      if {[cell_fits $inst]} {
        puts [format "ECO1: %s upsized from %s to %s (stage delay %.3f ns)" $name $master ${base}_$larger $delay]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            touch $net
            dict set ::resized_nets [$net getName] $net
          }
        }
        return 1
      }
      replace_cell $name $master
      $inst setLocation {*}$location
    }
  }
  return 0
}
set upsized 0
set resized_nets [dict create]
global_route -start_incremental
while {[path_slack -path_delay max -scenes slow -to $tower_pins] < $tower_slack_before && $upsized < 10} {
  if {![upsize_on_path $tower_pins]} {
    break
  }
  incr upsized
}
dict for {name net} $resized_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO1: $upsized cells resized on the tower adders' worst paths, [dict size $resized_nets] nets routed again"
global_route -end_incremental
if {$upsized > 0} {
  route_patch eco1_resize_drc.rpt
  read_scaled_parasitics eco1_resized
  eco_slacks "after resizing"
}

# Repair antennas that the new routes break, and route again
for {set round 1} {$round <= $::env(ECO1_ANTENNA_ROUNDS)} {incr round} {
  set violations [check_antennas -report_file [file join $::env(ECO1_WORK) eco1_antennas_$round.rpt]]
  puts "ECO1: antenna check $round, $violations violating nets"
  if {$violations == 0} {
    break
  }
  set before [llength [$block getInsts]]
  global_route -start_incremental
  repair_antennas $::env(ANTENNA_DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  array unset movable
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && ![dict exists $start_cells [$inst getName]]} {
      set movable([$inst getName]) 1
    }
  }
  set held [hold_placement]
  detailed_placement
  release_placement $held
  global_route -end_incremental
  route_patch eco1_antenna_drc_$round.rpt
}

# Fill again and join the new cells to the supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose
set violations [check_antennas -report_file [file join $::env(REPORTS_DIR) 6_eco1_antennas.rpt]]
drt::check_drc -output_file [file join $::env(REPORTS_DIR) 6_eco1_drc.rpt]

# Give the cells and nets that the repairs added the ECO's prefix
set eco_new_names [lmap flop $eco_flops {db_name [lindex $flop 0]}]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $fill_pattern [[$inst getMaster] getName]] && ![dict exists $start_cells $name]
      && ![string match ${prefix}* $name] && [lsearch -exact $eco_new_names $name] < 0} {
    $inst rename ${prefix}$name
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_wires $name] && ![string match ${prefix}* $name] && [$net getSigType] eq "SIGNAL"} {
    $net rename ${prefix}$name
    incr renamed
  }
}
puts "ECO1: $renamed cells and nets of the repairs renamed with the prefix $prefix"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Count the change against the routed database
set added 0
set removed 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $fill_pattern $master]} {
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] start_master x y
  if {$start_master ne $master} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
dict for {name item} $start_cells {
  if {![dict exists $present $name]} {
    incr removed
  }
}
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] != $length} {
    incr rerouted
  }
}
puts "ECO1: cells added $added, removed $removed, resized $resized, moved $moved; nets rerouted $rerouted"
puts "ECO1: $violations antenna violations after the last route"

# Report the result and write the stage's database
read_scaled_parasitics eco1_after
eco_slacks "after repair"
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 4
report_checks -path_delay max -scenes slow -to [get_pins {u_regs.tower_mask[4]$*/D}] -fields {fanout cap slew} -digits 4
report_checks -path_delay max -scenes slow -from [get_cells {u_adder*.ring_select*}] \
  -to [get_pins {u_adder*.tower[*]$*/D}] -fields {fanout cap slew} -digits 4
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]

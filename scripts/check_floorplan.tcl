# Floorplan and scan check

# Targets of the floorplan and of scan
set target_die {0 0 2111.04 1319.22}
set target_core {10.08 11.34 2100.96 1307.88}
set utilization_range {52.0 54.0}
set target_aspect 1.6
set aspect_tolerance 0.02
set pin_halo 40.0
set lane_band 450.0
set least_adder_channel 40.0
set corner_reach 100.0
set chain_limit 600
set first_stage *.stage1*
set chain_clocks {rx_clk0 rx_clk0 rx_clk0 rx_clk1 rx_clk1 rx_clk1 rx_clk2 rx_clk2 rx_clk2
                  rx_clk3 rx_clk3 rx_clk3 clk_core clk_core clk_core clk_core clk_core clk_core
                  clk_core hclk}
set lowest_layer Metal1
set highest_layer TopMetal1
set cal_master RM_IHPSG13_1P_512x32_c2_bm_bist
set bank_master RM_IHPSG13_1P_64x64_c2_bm_bist

set failures 0
proc check {passed message} {
  if {$passed} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}
proc cannot_run {message} {
  puts "FAIL: the check cannot run: $message"
  exit 1
}

# Find the inputs
foreach name {PLACED_DEF START_DEF FLOW_CONFIG FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    cannot_run "$name is not set"
  }
}
foreach file [list $::env(PLACED_DEF) $::env(START_DEF) $::env(FLOW_CONFIG)] {
  if {![file readable $file]} {
    cannot_run "$file is missing"
  }
}

# Read the flow settings, joining continued lines
set stream [open $::env(FLOW_CONFIG)]
set text [string map {"\\\n" " "} [read $stream]]
close $stream
set settings [dict create]
foreach line [split $text \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key [regsub -all {\s+} $value " "]
  }
}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER DIE_AREA CORE_AREA FLOORPLAN_UTILIZATION_RANGE SCAN_CHAIN_LIMIT
             SCAN_CHAINS_PER_DOMAIN SCAN_FIRST_STAGE SRAM_PIN_HALO} {
  if {![dict exists $settings $key]} {
    cannot_run "flow setting $key is missing"
  }
}

# Read the views and the placed design
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $srams/$cal_master.lef $srams/$bank_master.lef] {
  if {![file readable $lef]} {
    cannot_run "$lef is missing"
  }
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

puts "Settings"

# Hold the flow settings to the targets
set layers [lmap layer [$tech getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
set low [lsearch -exact $layers [dict get $settings MIN_ROUTING_LAYER]]
set high [lsearch -exact $layers [dict get $settings MAX_ROUTING_LAYER]]
check [expr {$low >= [lsearch -exact $layers $lowest_layer] && $high >= $low && $high <= [lsearch -exact $layers $highest_layer]}] \
  "routing layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER] lie within $lowest_layer to $highest_layer"
proc same_numbers {given target} {
  if {[llength $given] != [llength $target]} {
    return 0
  }
  foreach a $given b $target {
    if {![string is double -strict $a] || abs($a - $b) > 1e-6} {
      return 0
    }
  }
  return 1
}
check [same_numbers [dict get $settings DIE_AREA] $target_die] "die is set to [dict get $settings DIE_AREA]"
check [same_numbers [dict get $settings CORE_AREA] $target_core] "core is set to [dict get $settings CORE_AREA]"
check [same_numbers [dict get $settings FLOORPLAN_UTILIZATION_RANGE] $utilization_range] \
  "starting utilization range is set to [dict get $settings FLOORPLAN_UTILIZATION_RANGE] %"
check [expr {[dict get $settings SCAN_CHAIN_LIMIT] <= $chain_limit && [dict get $settings SCAN_FIRST_STAGE] eq $first_stage}] \
  "scan chains are limited to [dict get $settings SCAN_CHAIN_LIMIT] flops and kept off $first_stage"
check [expr {[dict get $settings SRAM_PIN_HALO] >= $pin_halo}] "SRAM pin halo is set to [dict get $settings SRAM_PIN_HALO] um"
set chains_set {}
dict for {clock count} [dict get $settings SCAN_CHAINS_PER_DOMAIN] {
  lappend chains_set {*}[lrepeat $count $clock]
}
check [expr {$chains_set eq [list {*}$chain_clocks]}] "scan chains are set as [dict get $settings SCAN_CHAINS_PER_DOMAIN]"

puts "Outline and utilization"

# Hold the outline to its numbers
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
check [same_numbers $die_box $target_die] [format "die %.2f %.2f %.2f %.2f um" {*}$die_box]
check [same_numbers $core_box $target_core] [format "core %.2f %.2f %.2f %.2f um" {*}$core_box]
set aspect [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] [format "die %.2f x %.2f um is %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]

# Measure the starting utilization on the design that entered placement
set stream [open $::env(START_DEF)]
set start [read $stream]
close $stream
set first [string first "\nCOMPONENTS " $start]
set last [string first "\nEND COMPONENTS" $start]
if {$first < 0 || $last < $first} {
  cannot_run "$::env(START_DEF) has no components"
}
set start_area 0.0
set start_cells 0
foreach line [split [string range $start $first $last] \n] {
  if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    continue
  }
  set found [$db findMaster $master]
  if {$found eq "NULL"} {
    cannot_run "master $master of $::env(START_DEF) is unknown"
  }
  set start_area [expr {$start_area + double([$found getWidth]) * [$found getHeight]}]
  incr start_cells
}
set start_utilization [expr {100.0 * $start_area / ([$core dx] * double([$core dy]))}]
check [expr {$start_utilization >= [lindex $utilization_range 0] && $start_utilization <= [lindex $utilization_range 1]}] \
  [format "starting utilization %.2f %% over %d cells and SRAMs" $start_utilization $start_cells]

# Report the growth since
set placed_area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
  incr placed_cells
}
puts [format "note: placed utilization %.2f %% over %d cells and SRAMs" \
  [expr {100.0 * $placed_area / ([$core dx] * double([$core dy]))}] $placed_cells]

puts "Macros"

# Find the edge that a macro's signal pins lie on
proc pin_edge {inst} {
  set box [$inst getBBox]
  set pins NULL
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set pin [$iterm getBBox]
    if {$pins eq "NULL"} {
      set pins [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $pins x1 y1 x2 y2
      set pins [list [expr {min($x1, [$pin xMin])}] [expr {min($y1, [$pin yMin])}] [expr {max($x2, [$pin xMax])}] [expr {max($y2, [$pin yMax])}]]
    }
  }
  lassign $pins x1 y1 x2 y2
  set distance [dict create south [expr {$y1 - [$box yMin]}] north [expr {[$box yMax] - $y2}] \
    west [expr {$x1 - [$box xMin]}] east [expr {[$box xMax] - $x2}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}

# Collect the SRAMs by table and bank number
set tables [dict create]
set banks [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch -- [[$inst getMaster] getName] [list \
    $cal_master {
      if {[regexp {cal\D*(\d+)} $name -> table]} {
        dict set tables $table $inst
      }
    } \
    $bank_master {
      if {[regexp {bank\D*(\d+)} $name -> bank]} {
        dict set banks $bank $inst
      }
    }]
}
check [expr {[dict size $tables] == 8 && [lsort -integer [dict keys $tables]] eq {0 1 2 3 4 5 6 7}}] "eight calibration SRAMs, tables 0 to 7"
check [expr {[dict size $banks] == 2}] "two transpose SRAMs"
if {[dict size $tables] != 8 || [dict size $banks] != 2} {
  cannot_run "the SRAMs are not all found"
}

# Hold each calibration pair around its channel
foreach pair {0 1 2 3} {
  set em [dict get $tables $pair]
  set had [dict get $tables [expr {4 + $pair}]]
  set em_box [$em getBBox]
  set had_box [$had getBBox]
  set channel [um [expr {[$had_box yMin] - [$em_box yMax]}]]
  check [expr {[pin_edge $em] eq "north" && [pin_edge $had] eq "south"}] \
    "pair $pair: table $pair faces north and table [expr {4 + $pair}] faces south ([$em getOrient], [$had getOrient])"
  check [expr {[$em_box xMin] == [$had_box xMin] && $channel >= 2 * $pin_halo + $least_adder_channel}] \
    [format "pair %d: SRAMs stacked %.2f um apart in x over a %.2f um channel" $pair [um [expr {[$had_box xMin] - [$em_box xMin]}]] $channel]
}

# Hold the pairs to two columns and two rows, flush with the core where they touch it
set west_x [[[dict get $tables 0] getBBox] xMin]
set east_x [[[dict get $tables 1] getBBox] xMin]
check [expr {[[[dict get $tables 2] getBBox] xMin] == $west_x && [[[dict get $tables 3] getBBox] xMin] == $east_x && $west_x < $east_x}] \
  "pairs 0 and 2 form the west column, pairs 1 and 3 the east column"
check [expr {[[[dict get $tables 0] getBBox] yMin] == [$core yMin] && [[[dict get $tables 1] getBBox] yMin] == [$core yMin]}] \
  "pairs 0 and 1 sit on the south edge of the core"
check [expr {[[[dict get $tables 6] getBBox] yMax] == [$core yMax] && [[[dict get $tables 7] getBBox] yMax] == [$core yMax]}] \
  "pairs 2 and 3 sit under the north edge of the core"
check [expr {[um [expr {$west_x - [$core xMin]}]] >= $lane_band}] \
  [format "lane band of %.2f um west of the calibration SRAMs" [um [expr {$west_x - [$core xMin]}]]]

# Hold the transpose banks on end in the east band, facing each other
set facing_east {}
set facing_west {}
foreach inst [dict values $banks] {
  switch -- [pin_edge $inst] {
    east { lappend facing_east $inst }
    west { lappend facing_west $inst }
  }
}
check [expr {[llength $facing_east] == 1 && [llength $facing_west] == 1}] "transpose banks stand on end with their pins facing east and west"
if {[llength $facing_east] == 1 && [llength $facing_west] == 1} {
  set inner [[lindex $facing_east 0] getBBox]
  set outer [[lindex $facing_west 0] getBBox]
  set channel [um [expr {[$outer xMin] - [$inner xMax]}]]
  check [expr {$channel >= 2 * $pin_halo}] [format "transpose banks face each other across a %.2f um channel" $channel]
  check [expr {[$outer xMax] == [$core xMax]}] "outer transpose bank sits on the east edge of the core"
  set cal_east 0
  foreach inst [dict values $tables] {
    set cal_east [expr {max($cal_east, [[$inst getBBox] xMax])}]
  }
  check [expr {[$inner xMin] > $cal_east}] "transpose banks lie east of the calibration SRAMs"
}

# Hold every macro inside the core, fixed, and apart
set macros [concat [dict values $tables] [dict values $banks]]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set apart 1
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && min([$box xMax], [$near xMax]) > max([$box xMin], [$near xMin]) && min([$box yMax], [$near yMax]) > max([$box yMin], [$near yMin])} {
      set apart 0
    }
  }
  check [expr {$inside && $apart && [$inst isFixed]}] "[$inst getName] is fixed inside the core and overlaps no SRAM"
}

puts "Lanes"

# Hold each lane's receiver and storage to its quarter of the west band
set west_edge [tcl::mathfunc::min {*}[lmap inst [dict values $tables] {[$inst getBBox] xMin}]]
foreach lane {0 1 2 3} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_(rx|buf)${lane}\\." [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq {}} {
    check 0 "lane $lane has receiver and storage cells"
    continue
  }
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set low [expr {[$core yMin] + $lane * [$core dy] / 4.0}]
  set high [expr {$low + [$core dy] / 4.0}]
  check [expr {$mean_y >= $low && $mean_y < $high && $mean_x < $west_edge}] \
    [format "lane %d: %d receiver and storage cells centred at %.0f, %.0f um, in quarter %d west of the SRAMs" \
      $lane [llength $xs] [um $mean_x] [um $mean_y] $lane]
}

puts "Keep-outs"

# Hold standard cells off the pin-edge halo of every SRAM
foreach inst $macros {
  set box [$inst getBBox]
  set reach [expr {round($pin_halo * $dbu)}]
  switch -- [pin_edge $inst] {
    north { set zone [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]] }
    south { set zone [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]] }
    east  { set zone [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]] }
    west  { set zone [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]] }
  }
  lassign $zone x1 y1 x2 y2
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {min($x2, [$cell_box xMax]) > max($x1, [$cell_box xMin]) && min($y2, [$cell_box yMax]) > max($y1, [$cell_box yMin])} {
      incr intruders
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      set blocked 1
    }
  }
  check [expr {$intruders == 0 && $blocked}] [format "%s keeps %.0f um free before its pins (%d cells inside)" [$inst getName] $pin_halo $intruders]
}

puts "Pins"

# Find the die edge of a port
proc port_edge {bterm} {
  set pins [$bterm getBPins]
  if {$pins eq {}} {
    return none
  }
  set box [[lindex $pins 0] getBBox]
  set die [$::block getDieArea]
  set distance [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}
proc port_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the ports into the groups of the pin plan
set groups {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(?:lane(\d)_|rx_clk(\d)$|rst_rx(\d)_n$)} $name -> a b c]} {
    dict lappend groups "lane [string cat $a $b $c]" $bterm
  } elseif {[regexp {^out(\d)_} $name -> stream]} {
    dict lappend groups "stream $stream" $bterm
  } elseif {[regexp {^(ahb_|hclk$|hresetn$)} $name]} {
    dict lappend groups host $bterm
  } elseif {$name in {clk_core rst_core_n bx_zero}} {
    dict lappend groups corner $bterm
  } elseif {[regexp {^(scan_|test_mode$)} $name]} {
    dict lappend groups test $bterm
  } else {
    dict lappend groups unplanned $bterm
  }
}
set unplanned [expr {[dict exists $groups unplanned] ? [lmap bterm [dict get $groups unplanned] {$bterm getName}] : {}}]
check [expr {$unplanned eq {}}] "every port belongs to a group of the pin plan[expr {$unplanned eq {} ? {} : ", not $unplanned"}]"

# Hold each group to its edge and the lanes and streams to their order
foreach {group edge} {"lane 0" west "lane 1" west "lane 2" west "lane 3" west "stream 0" east "stream 1" east
                      "stream 2" east "stream 3" east host north test south} {
  set wrong [lmap bterm [dict get $groups $group] {expr {[port_edge $bterm] eq $edge ? [continue] : [$bterm getName]}}]
  check [expr {$wrong eq {}}] "$group on the $edge edge[expr {$wrong eq {} ? {} : ", not [lindex $wrong 0]"}]"
}
foreach kind {lane stream} {
  for {set index 0} {$index < 3} {incr index} {
    set highest [tcl::mathfunc::max {*}[lmap bterm [dict get $groups "$kind $index"] {lindex [port_centre $bterm] 1}]]
    set lowest [tcl::mathfunc::min {*}[lmap bterm [dict get $groups "$kind [expr {$index + 1}]"] {lindex [port_centre $bterm] 1}]]
    check [expr {$highest < $lowest}] "$kind $index lies south of $kind [expr {$index + 1}]"
  }
}
foreach bterm [dict get $groups corner] {
  lassign [port_centre $bterm] x y
  set reach [um [expr {$x - [$die xMin] + $y - [$die yMin]}]]
  check [expr {$reach <= $corner_reach}] [format "%s lies %.1f um from the southwest corner" [$bterm getName] $reach]
}

puts "Scan chains"

# Walk a net forward through buffers to the pins that it reaches
proc reached {net} {
  set found {}
  set queue [list $net]
  while {$queue ne {}} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
  }
  return $found
}

# Trace a net back through buffers, inverters and clock gates to its port
proc source_port {net} {
  for {set step 0} {$step < 64} {incr step} {
    if {[$net getBTerms] ne {}} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ([[$iterm getMTerm] getName] in {A CLK})} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return none
    }
    set net $next
  }
  return none
}

# Follow each chain from scan_in to scan_out
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set chained [dict create]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    check 0 "chain $chain has a scan_in port"
    continue
  }
  set net [$input getNet]
  set flops {}
  set ending ""
  while {1} {
    set next [reached $net]
    set scan_pins [lmap pin $next {expr {[string match *ITerm* $pin] && [[$pin getMTerm] getName] eq "SCD" ? $pin : [continue]}}]
    set ports [lmap pin $next {expr {[string match *BTerm* $pin] ? [$pin getName] : [continue]}}]
    if {[llength $scan_pins] == 1 && "scan_out\[$chain\]" ni $ports} {
      set flop [[lindex $scan_pins 0] getInst]
      if {[dict exists $chained [$flop getName]] || [llength $flops] > 10000} {
        set ending "a loop at [$flop getName]"
        break
      }
      dict set chained [$flop getName] $chain
      lappend flops $flop
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        set ending "an open Q at [$flop getName]"
        break
      }
    } elseif {$scan_pins eq {} && "scan_out\[$chain\]" in $ports} {
      set ending "scan_out\[$chain\]"
      break
    } else {
      set ending "a branch to [llength $scan_pins] scan inputs and ports {$ports}"
      break
    }
  }
  check [expr {$ending eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in to $ending"
  if {$flops eq {}} {
    continue
  }
  set clocks [lsort -unique [lmap flop $flops {source_port [[$flop findITerm CLK] getNet]}]]
  check [expr {$clocks eq [list [lindex $chain_clocks $chain]]}] "chain $chain: [llength $flops] flops clocked by $clocks"
  check [expr {[llength $flops] <= $chain_limit}] "chain $chain: [llength $flops] flops within $chain_limit"
  set last [[lindex $flops end] getName]
  check [expr {![string match $first_stage $last]}] "chain $chain ends on $last, no synchronizer's first stage"
}

# Hold every flop to scan and to one chain, with the enable from scan_en
set plain 0
set loose 0
set enables [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $scan_masters} {
    if {![dict exists $chained [$inst getName]]} {
      incr loose
    }
    dict incr enables [source_port [[$inst findITerm SCE] getNet]]
  } elseif {![$master isBlock] && [$master isSequential] && [$master getName] ne "sg13g2_slgcp_1"} {
    incr plain
  }
}
check [expr {$plain == 0}] "no register is left without scan ($plain)"
check [expr {$loose == 0}] "every scan flop is on a chain ([dict size $chained] chained, $loose not)"
check [expr {[dict keys $enables] eq {scan_en}}] "every scan enable comes from scan_en ([dict keys $enables])"

# Hold the scan enable to a tree of buffers and inverters within the kit's fanout of 8
set queue [list [[$block findBTerm scan_en] getNet]]
set widest 0
set tree_cells 0
while {$queue ne {}} {
  set queue [lassign $queue net]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set widest [expr {max($widest, [llength $loads])}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      incr tree_cells
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
}
check [expr {$widest <= 8 && $tree_cells > 0}] "scan_en drives its pins through $tree_cells buffers and inverters, at most $widest loads a net"

puts "Supply layers"

# Keep TopMetal2 empty
set top_two 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_two
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_two
      }
    }
  }
}
check [expr {$top_two == 0}] "TopMetal2 holds no wire or pin ($top_two)"

# Sum up
if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"

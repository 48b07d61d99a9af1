# Timing repair behind the clock tree

# Time both modes with the port budgets of the built tree
source [file join [file dirname [info script]] route_modes.tcl]

# Find the registers behind a clock net, through the buffers of the tree
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output ne "NULL" && [string match *buf* [[$inst getMaster] getName]]} {
      lappend sinks {*}[tree_sinks [$output getNet]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend sinks [$iterm getName]
    }
  }
  return $sinks
}

# Mean latency of register clock pins at one corner, midway between early and late
proc mean_latency {pins corner clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Balance the taps of the core tree
# The tool balances the tree below each tap on its own, so delay each earlier tap by buffers
# ahead of it. A tap is delayed only when it is early by over half the delay of one such
# buffer (about 0.15 ns at slow), since a smaller gap would only turn around.
estimate_parasitics -placement
set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]
set taps [lmap inst [get_cells clock_tap_*] { get_full_name $inst }]
foreach tap $taps {
  set sinks($tap) [tree_sinks [[[$block findInst $tap] findITerm X] getNet]]
}
for {set round 0} {$round < $::env(CLOCK_TAP_ROUNDS)} {incr round} {
  foreach tap $taps {
    set latency($tap) [mean_latency $sinks($tap) $corner clk_core]
  }
  set latest [tcl::mathfunc::max {*}[lmap tap $taps { set latency($tap) }]]
  set padded 0
  foreach tap $taps {
    if {$latest - $latency($tap) > $::env(CLOCK_TAP_STEP)} {
      set input [[[$block findInst $tap] findITerm A] getNet]
      lassign [[$block findInst $tap] getLocation] x y
      insert_buffer -buffer_cell $::env(CLOCK_TAP_DELAY_CELL) -load_pins [get_pins $tap/A] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name ${tap}_delay$round -net_name ${tap}_delay$round
      incr padded
    }
  }
  puts [format "Clock taps: round %d, latest %.3f ns, %s, %d delayed" $round $latest \
    [join [lmap tap $taps { format "%s %.3f" $tap $latency($tap) }] ", "] $padded]
  if {!$padded} {
    break
  }
  estimate_parasitics -placement
}

# Keep the hand-built trunk, H-tree, taps and lane roots
set_dont_touch [get_cells clock_*]

# Repair setup and hold in both modes at both corners
estimate_parasitics -placement
repair_timing_helper

# Buffer every port that meets logic directly
# Repair may take out the buffers that placement put at the ports, so put them back and keep them.
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match $::env(PORT_BUFFER_CELLS) [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name port_buffer$index -net_name port_net$index]
    set_dont_touch $buffer
    puts "Ports: buffer [get_full_name $buffer] at [$bterm getName]"
    incr index
  }
}

# Legalize the new cells and join them to the supplies
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report the trees and the slack at each corner
set report [open [file join $::env(REPORTS_DIR) 4_clock_trees.rpt] w]
foreach corner $::env(CORNERS) {
  foreach command [list \
    "report_clock_latency -scenes $corner -digits 3" \
    "report_clock_skew -setup -scenes $corner -digits 3" \
    "report_clock_skew -hold -scenes $corner -digits 3"] {
    with_output_to_variable text $command
    puts $text
    puts $report "$command\n$text"
  }
}
with_output_to_variable text {report_tns -digits 3; report_wns -digits 3}
puts $text
puts $report $text
close $report

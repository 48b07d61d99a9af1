# Clock insertion and skew report

# Limits in ns, insertion then skew, which bind at the slow corner
set limits [dict create \
  clk_core {3.0 0.6} \
  rx_clk0 {1.2 0.5} rx_clk1 {1.2 0.5} rx_clk2 {1.2 0.5} rx_clk3 {1.2 0.5} \
  hclk {}]
set clock_gate_cells sg13g2_slgcp_*

source [file join [file dirname [info script]] read_corner.tcl]

set failures 0
proc verdict {passed text} {
  if {$passed} {
    puts "PASS: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

# Find the clock pins of the clock gates
set gate_pins {}
foreach gate [get_cells -quiet -filter "ref_name =~ $clock_gate_cells" *] {
  lappend gate_pins [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
}
puts "Sinks: register and SRAM clock pins. The [llength $gate_pins] clock-gate clock pins are nodes of the trees and are printed without a limit."

set summary {}
dict for {clock limit} $limits {
  if {[get_clocks -quiet $clock] eq ""} {
    cannot_run "the constraints define no clock $clock"
  }

  # Collect the register and SRAM clock pins, and the clock pins of the clock gates
  set sinks [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set kind [expr {[string match RM_IHPSG13_* [get_property $cell ref_name]] ? "SRAM" : "flop"}]
    dict lappend sinks $kind $pin
  }
  foreach pin $gate_pins {
    if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      dict lappend sinks "clock gate" $pin
    }
  }
  if {![dict exists $sinks flop]} {
    cannot_run "$clock reaches no flop"
  }

  # Measure the latest arrival of the rising edge at every sink
  # Register and SRAM clock pins are the sinks of the tree. A clock gate's clock pin lies inside
  # the tree, one gate and one buffer ahead of its flops, so it is printed beside them and kept
  # out of the skew. The timing checks of the gate itself cover it.
  puts ""
  puts "Clock $clock, $corner corner"
  puts [format "  %-10s %6s %9s %9s  %s" pins count earliest latest "latest pin"]
  set all {}
  set gated {}
  set earliest_pin ""
  set latest_pin ""
  dict for {kind pins} $sinks {
    set values {}
    foreach pin $pins {
      set value [arrival $pin max_rise]
      lappend values $value
      if {$kind eq "clock gate"} {
        continue
      }
      if {$earliest_pin eq "" || $value < $earliest} {
        set earliest $value
        set earliest_pin [get_full_name $pin]
      }
      if {$latest_pin eq "" || $value > $latest} {
        set latest $value
        set latest_pin [get_full_name $pin]
      }
    }
    set kind_latest [tcl::mathfunc::max {*}$values]
    set kind_latest_pin [get_full_name [lindex $pins [lsearch -exact $values $kind_latest]]]
    puts [format "  %-10s %6d %9.3f %9.3f  %s" $kind [llength $pins] [tcl::mathfunc::min {*}$values] $kind_latest $kind_latest_pin]
    if {$kind eq "clock gate"} {
      set gated $values
    } else {
      lappend all {*}$values
    }
  }
  set insertion $latest
  set skew [expr {$latest - $earliest}]
  puts "  earliest sink $earliest_pin"
  puts "  latest sink   $latest_pin"
  if {[llength $gated] > 0} {
    puts [format "  with the %d clock-gate pins the spread would be %.3f ns (no limit)" [llength $gated] \
      [expr {max($latest, [tcl::mathfunc::max {*}$gated]) - min($earliest, [tcl::mathfunc::min {*}$gated])}]]
  }

  # Hold the figures to their limits
  set shown [format "%s insertion %.3f ns, skew %.3f ns over %d sinks" $clock $insertion $skew [llength $all]]
  if {[llength $limit] == 0} {
    puts "INFO: $shown (no limit)"
    set limit_text "-"
  } elseif {$corner ne "slow"} {
    puts "INFO: $shown (limits [lindex $limit 0] and [lindex $limit 1] ns bind at the slow corner)"
    set limit_text "slow only"
  } else {
    lassign $limit insertion_limit skew_limit
    verdict [expr {$insertion <= $insertion_limit}] [format "%s insertion %.3f ns, limit %.1f ns" $clock $insertion $insertion_limit]
    verdict [expr {$skew <= $skew_limit}] [format "%s skew %.3f ns, limit %.1f ns" $clock $skew $skew_limit]
    set limit_text [format "%.1f / %.1f" $insertion_limit $skew_limit]
  }
  lappend summary [format "%-9s %6d %10.3f %8.3f  %s" $clock [llength $all] $insertion $skew $limit_text]
}

# Time the gating checks by gate class
# Each check is timed at the gate's own clock pin, which lies ahead of its flops, so it sees the
# gate's early clock. A gate that no class names, or whose check is not timed, fails the report.
set gate_classes {
  "elastic-buffer entries" {u_buf*.g_entry*.u_gate.*}
  "receiver first words"   {u_rx*.u_first_gate.*}
  "reader frame pairs"     {u_reader*.u_pair?_gate.*}
  "reader arrivals"        {u_reader*.u_arrival_gate.*}
  "stream holding words"   {u_stream*.u_holding_gate.*}
  "error counters"         {u_regs.*u_parity_gate.* u_regs.*u_bxnum_gate.* u_regs.*u_align_gate.* u_regs.u_misplaced_gate.* u_regs.u_missing_gate.*}
  "offsets and fine grain" {u_regs.*u_offset_gate.* u_regs.u_fine_grain_gate.*}
  "bridge core registers"  {u_bridge.u_capture_gate.* u_bridge.u_result_gate.*}
}
proc check_slack {pin which} {
  set value [get_property $pin slack_$which]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    cannot_run "the gating check at [get_full_name $pin] is not timed ($which slack $value)"
  }
  return $value
}
set gating [dict create]
foreach gate [get_cells -quiet -filter "ref_name =~ $clock_gate_cells" *] {
  set name [get_full_name $gate]
  set found ""
  foreach {class patterns} $gate_classes {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $class
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    cannot_run "the clock gate $name belongs to no gate class"
  }
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  dict lappend gating $found [list $name [check_slack $pin max] [check_slack $pin min] [arrival $clock_pin max_rise]]
}
puts ""
puts "Gating checks at the clock gates' enable pins, $corner corner (ns)"
puts [format "  %-24s %5s %12s %11s %14s  %s" class gates "worst setup" "worst hold" "gate clock" "worst setup gate"]
dict for {class patterns} $gate_classes {
  if {![dict exists $gating $class]} {
    puts [format "  %-24s %5d %12s %11s %14s" $class 0 - - -]
    continue
  }
  set rows [dict get $gating $class]
  set worst [lindex [lsort -real -index 1 $rows] 0]
  set worst_hold [lindex [lsort -real -index 2 $rows] 0 2]
  set clocks [lmap row $rows { lindex $row 3 }]
  puts [format "  %-24s %5d %12.3f %11.3f %6.3f-%-7.3f  %s" $class [llength $rows] [lindex $worst 1] $worst_hold \
    [tcl::mathfunc::min {*}$clocks] [tcl::mathfunc::max {*}$clocks] [lindex $worst 0]]
  verdict [expr {[lindex $worst 1] >= 0 && $worst_hold >= 0}] \
    [format "gating checks of the %s: worst setup %.3f ns, worst hold %.3f ns" $class [lindex $worst 1] $worst_hold]
}

# Summarize
puts ""
puts "Summary, $corner corner, parasitics $parasitics (ns)"
puts [format "%-9s %6s %10s %8s  %s" clock sinks insertion skew limits]
foreach line $summary {
  puts $line
}
if {$failures > 0} {
  puts "RESULT: FAIL, $failures items missed at the $corner corner"
  exit 1
}
if {$corner ne "slow"} {
  puts "RESULT: PASS at the $corner corner, where the figures are printed and no limit binds"
} else {
  puts "RESULT: PASS at the $corner corner"
}

# Gray pointer and read data report

set bit_limit 3.0
set spread_limit 1.0
set read_data_limit 6.0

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

# Keep the registers among cells that match a pattern
# Repair and tie cells can carry a register's name with a suffix, so names alone do not tell.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
proc registers_of {pattern} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[dict exists $::registers [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# Index the flops of one pointer by bit
proc bit_cells {pattern} {
  set cells [dict create]
  foreach cell [registers_of $pattern] {
    if {![regexp {\[(\d+)\][^\[]*$} [get_full_name $cell] -> bit]} {
      cannot_run "no bit index in [get_full_name $cell]"
    }
    if {[dict exists $cells $bit]} {
      cannot_run "two flops for bit $bit of $pattern"
    }
    dict set cells $bit $cell
  }
  return $cells
}

# Measure one bus
# Each bit is measured from the clock pin of its source flop to the D pin of its first stage, so
# the figure is the data delay alone, as the set_max_delay -ignore_clock_latency of the
# constraints counts it. The spread takes the latest late arrival against the earliest early
# arrival, with the 5% derates of the constraints. The launch and capture clock arrivals are
# printed beside it and go into a second spread, which has no limit of its own because the
# clock tree report holds their skew.
proc measure_bus {name source_pattern stage_pattern} {
  set sources [bit_cells $source_pattern]
  set stages [bit_cells $stage_pattern]
  if {[dict size $sources] == 0} {
    cannot_run "$name has no source flops $source_pattern"
  }
  if {[lsort -integer [dict keys $sources]] ne [lsort -integer [dict keys $stages]]} {
    cannot_run "$name has source bits [lsort -integer [dict keys $sources]] and first stages [lsort -integer [dict keys $stages]]"
  }

  puts ""
  puts "Bus $name, [dict size $sources] bits, $::corner corner"
  puts [format "  %-4s %9s %9s %9s %9s %9s  %s" bit late early launch capture "clk slew" source]
  set late_all {}
  set early_all {}
  set relative_late {}
  set relative_early {}
  set foreign 0
  foreach bit [lsort -integer [dict keys $sources]] {
    set source [dict get $sources $bit]
    set stage [dict get $stages $bit]
    set launch_pin [get_pins -of_objects $source -filter "is_register_clock == 1"]
    set capture_pin [get_pins -of_objects $stage -filter "is_register_clock == 1"]
    set data_pin [get_pins -of_objects $stage -filter "lib_pin_name == D"]
    if {[llength $launch_pin] != 1 || [llength $capture_pin] != 1 || [llength $data_pin] != 1} {
      cannot_run "$name bit $bit has no single clock or D pin"
    }

    # Confirm that the first stage sees this bit alone
    set starts [get_fanin -to $data_pin -startpoints_only -flat]
    if {[llength $starts] != 1 || [get_full_name $starts] ne [get_full_name $launch_pin]} {
      puts "  bit $bit first stage is reached from [get_full_name $starts]"
      incr foreign
    }

    set launch_late [arrival $launch_pin max_rise]
    set launch_early [arrival $launch_pin min_rise]
    set capture_late [arrival $capture_pin max_rise]
    set data_late [expr {max([arrival $data_pin max_rise], [arrival $data_pin max_fall])}]
    set data_early [expr {min([arrival $data_pin min_rise], [arrival $data_pin min_fall])}]
    set late [expr {$data_late - $launch_late}]
    set early [expr {$data_early - $launch_early}]
    lappend late_all $late
    lappend early_all $early
    lappend relative_late [expr {$data_late - $capture_late}]
    lappend relative_early [expr {$data_early - $capture_late}]
    set launch_slew [get_property $launch_pin slew_max]
    puts [format "  %-4d %9.3f %9.3f %9.3f %9.3f %9.3f  %s" $bit $late $early $launch_late $capture_late $launch_slew [get_full_name $source]]
    verdict [expr {$late <= $::bit_limit}] [format "%s bit %d delay %.3f ns, limit %.1f ns" $name $bit $late $::bit_limit]
  }

  verdict [expr {$foreign == 0}] "$name: every first stage is reached from its own source bit alone"
  set spread [expr {[tcl::mathfunc::max {*}$late_all] - [tcl::mathfunc::min {*}$early_all]}]
  set clocked_spread [expr {[tcl::mathfunc::max {*}$relative_late] - [tcl::mathfunc::min {*}$relative_early]}]
  verdict [expr {$spread <= $::spread_limit}] [format "%s spread %.3f ns, limit %.1f ns" $name $spread $::spread_limit]
  puts [format "  %s spread with launch and capture clock arrivals: %.3f ns (no limit)" $name $clocked_spread]
  lappend ::summary [format "%-16s %4d %9.3f %9.3f" $name [dict size $sources] [tcl::mathfunc::max {*}$late_all] $spread]
}

# Measure the read data of one lane
# Every path from a storage flop to any register of the reader counts, not only the ones that
# the constraints name, and each must be bounded by a maximum delay.
proc measure_read_data {lane} {
  set storage [registers_of u_buf${lane}.g_entry*.word*]
  set reader [registers_of u_reader${lane}.*]
  if {[llength $storage] == 0 || [llength $reader] == 0} {
    cannot_run "lane $lane has no storage flops or no reader registers"
  }
  set ends [find_timing_paths -from $storage -to $reader -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    cannot_run "lane $lane has no path from its storage to its reader"
  }
  set worst 0.0
  set worst_end ""
  set unbounded 0
  foreach end $ends {
    if {![$end is_path_delay]} {
      incr unbounded
      puts "  not bounded by a maximum delay: [get_full_name [get_property $end endpoint]]"
    }
    set delay [expr {([$end data_arrival_time] - [$end source_clk_latency]) * 1e9}]
    if {$delay > $worst} {
      set worst $delay
      set worst_end "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
    }
  }
  puts [format "  lane %d: %d reader endpoints, worst %.3f ns, %s" $lane [llength $ends] $worst $worst_end]
  verdict [expr {$unbounded == 0}] "lane $lane read data: every one of [llength $ends] endpoints has a maximum delay"
  verdict [expr {$worst <= $::read_data_limit}] [format "lane %d read data delay %.3f ns, limit %.1f ns" $lane $worst $::read_data_limit]
  lappend ::summary [format "%-16s %4d %9.3f %9s" "read data $lane" [llength $ends] $worst -]
}

set summary {}
foreach lane {0 1 2 3} {
  measure_bus "write pointer $lane" "u_buf${lane}.write_gray*" "u_buf${lane}.u_write_sync.stage1*"
  measure_bus "read pointer $lane" "u_reader${lane}.rd_gray*" "u_buf${lane}.u_read_sync.stage1*"
}
puts ""
puts "Elastic-buffer read data, $corner corner"
foreach lane {0 1 2 3} {
  measure_read_data $lane
}

# Summarize
puts ""
puts "Summary, $corner corner, parasitics $parasitics (ns)"
puts [format "%-16s %4s %9s %9s" path bits worst spread]
foreach line $summary {
  puts $line
}
if {$failures > 0} {
  puts "RESULT: FAIL, $failures items missed at the $corner corner"
  exit 1
}
puts "RESULT: PASS at the $corner corner"

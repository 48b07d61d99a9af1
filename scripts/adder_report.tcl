# Tower adder and transpose input report
#
# At the slow corner it gives the worst setup slack into the tower registers, and that of the
# paths from the ring selects; at the fast corner the worst hold slack at the transpose SRAMs'
# A_DIN pins. Each figure is held to the floor that PATH_FLOORS gives, by the corner's name:
# "setup FLOOR" at slow, "hold FLOOR" at fast, in ns. The floors are the figures of release 1.0,
# so that the report fails where a change has cost these paths slack.

source [file join [file dirname [info script]] read_corner.tcl]

if {![info exists ::env(PATH_FLOORS)] || [llength $::env(PATH_FLOORS)] != 4} {
  cannot_run "PATH_FLOORS is not set to 'setup FLOOR hold FLOOR'"
}
set floors [dict create {*}$::env(PATH_FLOORS)]

# Give the worst slack and its path's ends, failing where no path is timed
proc worst_path {delay from to} {
  set arguments [list -path_delay $delay -to $to]
  if {$from ne ""} {
    lappend arguments -from $from
  }
  set ends [find_timing_paths {*}$arguments]
  if {[llength $ends] == 0} {
    cannot_run "no $delay path to [llength $to] pins"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    cannot_run "the worst $delay path has no slack ($slack)"
  }
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  return [list $slack $start $finish]
}

set failures 0
proc verdict {passed text} {
  if {$passed} {
    puts "PASS: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

if {$corner eq "slow"} {
  set towers [get_pins -quiet {u_adder*.tower[*]$*/D}]
  set selects [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" {u_adder*.ring_select*}]
  if {[llength $towers] != 64 || [llength $selects] != 12} {
    cannot_run "found [llength $towers] tower register inputs and [llength $selects] ring selects, not 64 and 12"
  }
  set floor [dict get $floors setup]
  lassign [worst_path max "" $towers] slack start finish
  verdict [expr {$slack >= $floor}] [format "tower adder setup slack %.4f ns (floor %.4f), %s to %s" \
    $slack $floor $start $finish]
  lassign [worst_path max $selects $towers] slack start finish
  puts [format "FIGURE: ring select to tower setup slack %.4f ns, %s to %s" $slack $start $finish]
} else {
  set inputs [get_pins -quiet u_transpose.*/A_DIN*]
  if {[llength $inputs] != 128} {
    cannot_run "found [llength $inputs] transpose A_DIN pins, not 128"
  }
  set floor [dict get $floors hold]
  lassign [worst_path min "" $inputs] slack start finish
  verdict [expr {$slack >= $floor}] [format "transpose A_DIN hold slack %.4f ns (floor %.4f), %s to %s" \
    $slack $floor $start $finish]
}

if {$failures > 0} {
  puts "RESULT: FAIL, $failures items missed at the $corner corner"
  exit 1
}
puts "RESULT: PASS at the $corner corner"

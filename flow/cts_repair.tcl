# Timing repair behind the clock tree

# Keep the hand-built trunk, H-tree and lane roots
set_dont_touch [get_cells clock_*]

# Time both modes with the port budgets of the built tree
source [file join [file dirname [info script]] route_modes.tcl]

# Repair setup and hold in both modes at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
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

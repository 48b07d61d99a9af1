# Timing repair behind the clock tree

# Keep the hand-built trunk, H-tree and lane roots
set_dont_touch [get_cells clock_*]

# Count the port budgets from the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

# Free the scan enable, so that hold repair also covers the shift paths
# Shift runs on the same trees with the same hold uncertainty, and its setup is easy at 40 ns.
unset_case_analysis [get_ports scan_en]

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the trees
set report [open [file join $::env(REPORTS_DIR) 4_clock_trees.rpt] w]
foreach command {
  {report_clock_latency -digits 3}
  {report_clock_skew -setup -digits 3}
  {report_clock_skew -hold -digits 3}
  {report_worst_slack -max -digits 3}
  {report_worst_slack -min -digits 3}
  {report_tns -digits 3}
} {
  with_output_to_variable text $command
  puts $text
  puts $report "$command\n$text"
}
close $report

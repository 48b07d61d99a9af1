# Timing ECO on the routed database

# Time both modes on extracted wires
source [file join [file dirname [info script]] route_modes.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: worst setup slack %.3f ns, worst hold slack %.3f ns on extracted wires" $setup_slack $hold_slack]

# Leave a clean database as it is
if {$setup_slack >= $::env(ECO_SETUP_MARGIN) && $hold_slack >= $::env(ECO_HOLD_MARGIN)} {
  puts "ECO: nothing to repair"
  return
}

# Repair the misses with the routes open for edits
# Only the cells that the repair adds or resizes move, and only their nets are routed again.
remove_fillers
global_route -start_incremental
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) 6_eco_drc.rpt] -verbose 1

# Fill again and join the new cells to the supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
check_antennas -report_file [file join $::env(REPORTS_DIR) 6_eco_antennas.rpt]

# Report the result and replace the stage's database
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts [format "ECO: after repair, worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]

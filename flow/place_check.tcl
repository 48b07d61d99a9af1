# Placement checks and timing summary

# Stop on an illegal placement
check_placement -verbose

# Stop on a supply pin without a net
set open {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$open ne {}} {
  utl::error FLW 962 "[llength $open] supply pins are unconnected, such as [lindex $open 0]"
}

# Stop on an unconstrained endpoint, an unclocked register, a loop or a stray generated clock
set setup_report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set stream [open $setup_report]
set gaps [regexp -all -line {^Warning} [read $stream]]
close $stream
if {$gaps > 0} {
  utl::error FLW 960 "check_setup finds $gaps gaps in the constraints, see $setup_report"
}

# Stop on an input without a delay, other than the asynchronous resets
# The resets are bounded by their maximum delay to the synchronizers and have no port budget.
set input_report $::env(REPORTS_DIR)/check_inputs.rpt
check_setup -verbose -no_input_delay > $input_report
set stream [open $input_report]
set open_inputs {}
foreach line [split [read $stream] \n] {
  if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $::env(ASYNCHRONOUS_INPUTS)} {
    lappend open_inputs $port
  }
}
close $stream
if {$open_inputs ne {}} {
  utl::error FLW 961 "[llength $open_inputs] inputs have no input delay, such as [lindex $open_inputs 0]"
}

# Write the placed design for the floorplan check and the picture
write_def $::env(RESULTS_DIR)/3_place.def

# Sum setup slack by capturing clock
set summary [open $::env(REPORTS_DIR)/place_timing.rpt w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set line [format "%-10s WNS %8.3f ns  TNS %10.3f ns  failing %5d of %5d endpoints" $clock $worst $total $failing [llength $paths]]
  puts $summary $line
  puts "Timing: $line"
}
close $summary

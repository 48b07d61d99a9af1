# Timing ECO on the routed database

source [file join [file dirname [info script]] route_modes.tcl]
set_propagated_clock [all_clocks]

# Restore the cut resistances of the technology LEF
# The platform's set_layer_rc leaves a tenth of them in the database. Sign-off extracts with the
# LEF's values, so the stage does the same. With the weak vias the clock trunk came out fast, and
# the stage read the hold slack at the transpose SRAMs up to 0.035 ns above sign-off's figure.
set lef [open $::env(TECH_LEF)]
set layer_name ""
set cut 0
set restored 0
foreach line [split [read $lef] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer_name]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 916 "cut layer $layer_name of $::env(TECH_LEF) is not in the database"
    }
    puts [format "ECO: %s at %.2f ohm a cut, %.2f in the database" $layer_name $ohms [$layer getResistance]]
    $layer setResistance $ohms
    incr restored
  }
}
close $lef
if {$restored == 0} {
  utl::error FLW 917 "no cut resistance found in $::env(TECH_LEF)"
}

# Extract the routed wires for every scene
# Sign-off extracts once at nominal and scales the capacitance for each corner, maximum at slow
# and minimum at fast, so the stage does the same and its margins are on that basis.
proc read_scaled_parasitics {stage} {
  set nominal [file join $::env(RESULTS_DIR) 6_eco_${stage}_nominal.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
  foreach {corner scale} $::env(ECO_RC_SCALE) {
    set scaled [file join $::env(RESULTS_DIR) 6_eco_${stage}_${corner}.spef]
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
      utl::error FLW 911 "$nominal has $units capacitance unit lines of 1 PF, not one"
    }
    foreach scene [list $corner ${corner}_shift] {
      read_spef -corner $scene $scaled
    }
  }
}

# Report the worst slack of each scene
proc worst_slacks {label} {
  set worst(max) 1e9
  set worst(min) 1e9
  foreach corner $::env(CORNERS) {
    foreach scene [list $corner ${corner}_shift] {
      foreach delay {max min} {
        with_output_to_variable text {report_checks -path_delay $delay -scenes $scene -format slack_only -digits 3}
        set slacks [regexp -all -inline -line {^\S.*\s(-?\d+\.\d+)\s*$} $text]
        if {$slacks eq {}} {
          utl::error FLW 912 "no slack was reported for $delay at $scene"
        }
        set least [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
        set worst($delay) [expr {min($worst($delay), $least)}]
        puts [format "ECO: %s, %s %s worst slack %.3f ns" $label $scene [expr {$delay eq "max" ? "setup" : "hold"}] $least]
      }
    }
  }
  puts [format "ECO: %s, worst setup slack %.3f ns, worst hold slack %.3f ns on the sign-off basis" $label $worst(max) $worst(min)]
  return [list $worst(max) $worst(min)]
}

read_scaled_parasitics before
lassign [worst_slacks "before repair"] setup_slack hold_slack

# Leave a clean database as it is, unless power is to be recovered
set recover [expr {$::env(ECO_RECOVER_POWER) > 0}]
if {!$recover && $setup_slack >= $::env(ECO_SETUP_MARGIN) && $hold_slack >= $::env(ECO_HOLD_MARGIN)} {
  puts "ECO: nothing to repair"
  return
}

# Repair the misses with the routes open for edits
# Only the cells that the repair adds or resizes move, and only their nets are routed again.
# The repair aims at the margins themselves and pads no end that meets them, so that the routed
# database changes as little as possible.
remove_fillers
global_route -start_incremental

# Downsize the cells of paths with slack to spare
# The setup margin of the recovery keeps every path above the tower adder floor and the setup
# that the metal fill costs, so only paths with far more slack than those give up any.
if {$recover} {
  repair_timing -recover_power $::env(ECO_RECOVER_POWER) -setup_margin $::env(ECO_RECOVER_SETUP_MARGIN) -verbose
  worst_slacks "after power recovery"
}
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -hold_beyond 0 -hold_missed_only -verbose
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) 6_eco_drc.rpt] -verbose 1

# Fill again and join the new cells to the supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
check_antennas -report_file [file join $::env(REPORTS_DIR) 6_eco_antennas.rpt]

# Report the result and replace the stage's database
read_scaled_parasitics after
worst_slacks "after repair"
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]

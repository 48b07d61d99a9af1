# Constraints for the hand-off

proc cannot_run {message} {
  puts "FAIL: handoff constraints: $message"
  exit 1
}

# Find the inputs
foreach name {ROUTED_ODB MODE MODE_SDC SLOW_LIBERTY FAST_LIBERTY SLOW_SPEF FAST_SPEF HANDOFF_SDC MODEL_SDC SLACK_RECORD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
set mode $::env(MODE)
foreach file [list $::env(ROUTED_ODB) $::env(MODE_SDC) {*}$::env(SLOW_LIBERTY) {*}$::env(FAST_LIBERTY) \
  $::env(SLOW_SPEF) $::env(FAST_SPEF)] {
  if {![file readable $file] || [file size $file] == 0} {
    cannot_run "$file is missing or empty"
  }
}

# Load both corners
# The reference registers of the port budgets must be chosen with both corners in view, so
# that one register serves the slow and the fast timing alike.
define_corners slow fast
foreach corner {slow fast} {
  foreach liberty $::env([string toupper $corner]_LIBERTY) {
    read_liberty -corner $corner $liberty
  }
}
puts "handoff constraints: reading $::env(ROUTED_ODB)"
read_db $::env(ROUTED_ODB)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# Read the mode as sign-off does
set ::clock_tree_built 1
puts "handoff constraints: reading $::env(MODE_SDC) for $mode"
source $::env(MODE_SDC)
if {![info exists arrival]} {
  cannot_run "$::env(MODE_SDC) sets no port budget against the mean clock arrival"
}

# Name the reference register of each clock
set references {}
foreach clock [lsort [array names arrival]] {
  set words $arrival($clock)
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    cannot_run "the budgets of $clock have no reference register, so the clock trees were not seen"
  }
  set pin [get_full_name [lindex $words $at+1]]
  set means {}
  foreach corner {slow fast} {
    lappend means [format %.3f [mean_clock_arrival $clock $corner]]
  }
  dict set references $clock [list $pin {*}$means]
  puts "handoff constraints: $clock counts from $pin, mean arrival [join $means { ns slow, }] ns fast"
}

# Record the slow corner's slack for the read-back of the plain file
set slack [list [worst_slack -max -corner slow] [worst_slack -min -corner slow]]
set record [open $::env(SLACK_RECORD) w]
puts $record $slack
close $record
puts [format "handoff constraints: %s at the slow corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $mode {*}$slack]

# Flatten the constraints
# A child interpreter runs the committed files with every SDC command recorded as text. The
# object queries come back as their own text, and each port budget gets its register pin, so
# the result holds plain commands with their patterns and their comments.
interp create flat
set lines {}
set shown {}
set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_load
  set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_clock_groups set_disable_timing set_max_transition
  set_max_capacitance set_max_fanout}

proc quoted {word} {
  if {[regexp {^\[.*\]$} $word]} {
    return $word
  }
  if {[string is double -strict $word] && [regexp {[.eE]} $word]} {
    set number [string trimright [format %.6f $word] 0]
    return [expr {[string index $number end] eq "." ? "${number}0" : $number}]
  }
  return [list $word]
}

# Keep the comment paragraph above a recorded command, once
# A paragraph of comments alone, such as the reason for a group of exceptions, comes along with
# the next command of its file. The title of each file is left out.
proc paragraph {file line} {
  global shown lines
  if {![file readable $file]} {
    return
  }
  set handle [open $file]
  set text [split [read $handle] \n]
  close $handle
  set first [expr {$line - 1}]
  while {$first > 0 && [string trim [lindex $text $first-1]] ne ""} {
    incr first -1
  }
  if {[dict exists $shown $file:$first]} {
    return
  }
  set start [expr {[dict exists $shown $file] ? [dict get $shown $file] : 0}]
  dict set shown $file:$first 1
  dict set shown $file $first
  set blocks {}
  set block {}
  set index $start
  foreach text_line [lrange $text $start $first-1] {
    if {[string trim $text_line] eq ""} {
      if {[llength $block] && $block_start > 0 && ![dict exists $shown $file:$block_start]} {
        dict set shown $file:$block_start 1
        lappend blocks $block
      }
      set block {}
    } elseif {[regexp {^\s*#} $text_line]} {
      if {![llength $block]} {
        set block_start $index
      }
      lappend block [string trim $text_line]
    } else {
      set block {}
      set block_start 0
    }
    incr index
  }
  set comments {}
  foreach text_line [lrange $text $first end] {
    if {![regexp {^\s*#} $text_line]} {
      break
    }
    lappend comments [string trim $text_line]
  }
  foreach block $blocks {
    lappend lines "" {*}$block
  }
  if {[llength $comments]} {
    lappend lines "" {*}$comments
  }
}

proc record {file line command args} {
  global lines
  if {$file ne ""} {
    paragraph $file $line
  }
  lappend lines [join [concat $command [lmap word $args { quoted $word }]]]
}

proc resolve {text} {
  uplevel #0 [string range $text 1 end-1]
}

foreach command $sdc_commands {
  interp alias flat record_$command {} record
  flat eval [string map [list @ $command] {
    proc @ {args} {
      set frame [info frame -1]
      set file [expr {[dict exists $frame file] ? [dict get $frame file] : ""}]
      set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
      record_@ $file $line @ {*}$args
    }
  }]
}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  flat eval [string map [list @ $query] {
    proc @ {args} {
      return "\[[list @ {*}$args]\]"
    }
  }]
}
foreach query {all_inputs all_outputs all_clocks all_registers} {
  flat eval [string map [list @ $query] {
    proc @ {args} {
      return "\[[list @ {*}$args]\]"
    }
  }]
}

# Answer the property queries from the loaded design
interp alias flat real_property {} apply {{object property} {
  get_property [resolve $object] $property
}}
flat eval {
  proc get_property {object property} {
    return [real_property $object $property]
  }
}

# Give each budget its reference register
foreach {clock entry} $references {
  flat eval [list set reference($clock) "\[get_pins [list [lindex $entry 0]]\]"]
}
flat eval {
  proc at_mean_arrival {clock} {
    global reference
    return [list -clock $clock -reference_pin $reference($clock)]
  }
}

# Leave out the sign-off helper, whose work the reference registers now do
set constraints_dir [file normalize [file dirname $::env(MODE_SDC)]]
interp alias flat outside_constraints {} apply {{dir file} {
  expr {[file normalize [file dirname $file]] ne $dir}
}} $constraints_dir
flat eval {
  rename source tcl_source
  proc source {file} {
    if {[outside_constraints $file]} {
      return
    }
    uplevel 1 [list tcl_source $file]
  }
}
flat eval [list set ::clock_tree_built 1]
flat eval [list set ::env(SDC_FILE) [file normalize $::env(MODE_SDC)]]
if {[catch {flat eval [list source [file normalize $::env(MODE_SDC)]]} message]} {
  cannot_run "flattening $::env(MODE_SDC): $message"
}
interp delete flat

# Cut the core and lane resets in the model
# Liberty has no form for a bound that ignores the clock. The model writer drops the reset
# bounds, or keeps them as setup checks, and turns the recovery and removal checks of the
# synchronizers into setup and hold at the pins, so an integrator would time them as
# synchronous inputs. The model gets no path from these pins, and the block meets the bound
# from its pins.
set model_lines {
  ""
  "# Core and lane resets in the timing model"
  "# The release is asynchronous, so the model carries no check on these pins."
  "set_false_path -from [get_ports {rst_core_n rst_rx*_n}]"
}

# Write the two files
# The timing model is made without the driving cell of the inputs, which would otherwise be
# counted into every arc of the model.
set title [expr {$mode eq "func" ? "Functional mode" : "Scan shift mode"}]
set head [list "# $title constraints of tpp" "" \
  "# Written by scripts/handoff_sdc.tcl from $::env(MODE_SDC) and the routed database." \
  "# Port budgets count from the clock at the register pin nearest to the mean arrival of" \
  "# that clock at both corners. Mean arrivals after the clock pin, in ns:" \
  "#   clock     slow   fast   register pin"]
foreach {clock entry} $references {
  lassign $entry pin slow fast
  lappend head [format "#   %-8s %6.3f %6.3f  %s" $clock $slow $fast $pin]
}

foreach {path model} [list $::env(HANDOFF_SDC) 0 $::env(MODEL_SDC) 1] {
  set output [open $path w]
  puts $output [join $head \n]
  set written 0
  foreach line [expr {$model ? [concat $lines $model_lines] : $lines}] {
    if {$model && [string match "set_driving_cell *" $line]} {
      continue
    }
    puts $output $line
    if {$line ne "" && ![string match "#*" $line]} {
      incr written
    }
  }
  close $output
  if {$written == 0} {
    cannot_run "$path holds no command"
  }
  puts "handoff constraints: $path with $written commands"
}

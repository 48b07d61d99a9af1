# Read-back of the hand-off views

set failures 0
proc cannot_run {message} {
  puts "FAIL: handoff check cannot run: $message"
  exit 1
}
proc verdict {passed text} {
  if {$passed} {
    puts "PASS: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}
proc read_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    cannot_run "$path is missing or empty"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Find the inputs
foreach name {HANDOFF_DIR MODE ROUTED_DEF SRAM_LEFS SLOW_LIBERTY SLACK_RECORD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
set dir $::env(HANDOFF_DIR)
set mode $::env(MODE)

# Read the pin list
set pins {}
foreach line [lrange [split [string trim [read_file $dir/tpp_pins.csv]] \n] 1 end] {
  lassign [split $line ,] pin direction edge order layer x y
  dict set pins $pin [list $direction $edge $layer]
}
verdict [expr {[dict size $pins] > 0}] "pin list holds [dict size $pins] signal pins"

# Read the die and the SRAM places from the routed DEF
set def [open $::env(ROUTED_DEF)]
set srams {}
set units 0
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> die_x die_y
  if {[regexp {^\s*- (\S+) (RM_IHPSG13_\S+) .*\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)} $line -> name master x y orient]} {
    lappend srams [list $name $master $x $y $orient]
  }
  if {[regexp {^END COMPONENTS} $line]} {
    break
  }
}
close $def
if {$units == 0 || ![info exists die_x]} {
  cannot_run "no units or die area in $::env(ROUTED_DEF)"
}
set sram_size {}
foreach lef $::env(SRAM_LEFS) {
  if {![regexp {MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)} [read_file $lef] -> master width height]} {
    cannot_run "no size in $lef"
  }
  dict set sram_size $master [list $width $height]
}

# Check the abstract
set lef [read_file $dir/tpp.lef]
regexp {SIZE ([\d.]+) BY ([\d.]+)} $lef -> width height
verdict [expr {abs($width - $die_x / double($units)) < 0.001 && abs($height - $die_y / double($units)) < 0.001}] \
  "abstract is $width by $height um, the routed die"
set lef_pins {}
set pin ""
foreach line [split $lef \n] {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    dict set lef_pins $pin [list SIGNAL {}]
  } elseif {$pin ne "" && [regexp {^  END } $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s+USE (\w+) ;} $line -> use]} {
    dict set lef_pins $pin [list $use [lindex [dict get $lef_pins $pin] 1]]
  } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    lassign [dict get $lef_pins $pin] use layers
    dict set lef_pins $pin [list $use [lsort -unique [concat $layers $layer]]]
  }
}
set missing {}
set wrong_layer {}
dict for {pin entry} $pins {
  if {![dict exists $lef_pins $pin]} {
    lappend missing $pin
  } elseif {[lindex $entry 2] ni [lindex [dict get $lef_pins $pin] 1]} {
    lappend wrong_layer $pin
  }
}
verdict [expr {[llength $missing] == 0}] "abstract has every signal pin ([dict size $lef_pins] pins, missing: [llength $missing] [lrange $missing 0 4])"
verdict [expr {[llength $wrong_layer] == 0}] "abstract pins are on the layers of the routed DEF (wrong: [llength $wrong_layer] [lrange $wrong_layer 0 4])"
foreach {supply use} {VDD POWER VSS GROUND} {
  verdict [expr {[dict exists $lef_pins $supply] && [dict get $lef_pins $supply] eq [list $use TopMetal1]}] \
    "abstract has $supply as a $use pin on TopMetal1"
}
verdict [expr {![string match *TopMetal2* $lef]}] "abstract leaves TopMetal2 free"

# Collect the obstructions by layer
set obstructions {}
set layer ""
set inside 0
foreach line [split $lef \n] {
  if {$line eq "  OBS"} {
    set inside 1
  } elseif {$inside && $line eq "  END"} {
    set inside 0
  } elseif {$inside && [regexp {LAYER (\S+) ;} $line -> layer]} {
  } elseif {$inside && [regexp {RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+) ;} $line -> x1 y1 x2 y2]} {
    dict lappend obstructions $layer [list $x1 $y1 $x2 $y2]
  }
}
if {![dict size $obstructions]} {
  cannot_run "the abstract has no obstruction"
}
puts "handoff check: obstructions on [join [lmap {layer rects} $obstructions { format "%s %d" $layer [llength $rects] }] {, }]"

# See every SRAM covered on Metal1 to Metal4
# Points on a 9 by 9 grid inside each outline must each fall in an obstruction of every layer.
proc covered {rects x y} {
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}
set open_points 0
foreach sram $srams {
  lassign $sram name master x y orient
  lassign [dict get $sram_size $master] width height
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  set x [expr {$x / double($units)}]
  set y [expr {$y / double($units)}]
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    for {set i 0} {$i < 9} {incr i} {
      for {set j 0} {$j < 9} {incr j} {
        if {![covered $rects [expr {$x + 1 + ($width - 2) * $i / 8.0}] [expr {$y + 1 + ($height - 2) * $j / 8.0}]]} {
          incr open_points
        }
      }
    }
  }
}
verdict [expr {[llength $srams] == 10 && $open_points == 0}] \
  "abstract obstructs Metal1 to Metal4 over all [llength $srams] SRAMs ($open_points points open)"

# Time the netlist with its parasitics and the plain constraints
# The timer reads the views as an integrator would, with no helper and no layout database.
foreach liberty $::env(SLOW_LIBERTY) {
  read_liberty $liberty
}
read_verilog [file join $dir tpp.v]
link_design tpp
set cells [llength [get_cells *]]
verdict [expr {$cells > 0}] "netlist links with $cells cells"
read_spef [file join $dir tpp_slow.spef]
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
verdict [regexp {Found 0 unannotated drivers} $annotation] "slow SPEF annotates every driver of the netlist"
sta::redirect_string_begin
read_sdc [file join $dir tpp_$mode.sdc]
set messages [sta::redirect_string_end]
puts -nonewline $messages
set unmatched [regexp -all {Warning.*(not found|matches no)} $messages]
verdict [expr {$unmatched == 0 && [llength [all_clocks]] == 6}] \
  "tpp_$mode.sdc reads as plain SDC with [llength [all_clocks]] clocks and $unmatched names that match nothing"
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "handoff check: %s at the slow corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $mode $setup $hold]

# Compare with the committed constraints, as timed when the file was written
# That figure comes from the layout database and the other from the netlist and the SPEF, and
# the two timers have been seen to differ by 2 ps, so 5 ps is allowed.
lassign [string trim [read_file $::env(SLACK_RECORD)]] committed_setup committed_hold
verdict [expr {abs($setup - $committed_setup) < 0.005 && abs($hold - $committed_hold) < 0.005}] \
  [format "%s times as with the committed constraints, whose worst slacks are %.3f and %.3f ns" $mode $committed_setup $committed_hold]

# Check each timing model
# The timer reads each model, and its text gives the late clock-to-output of every arc. The
# writer puts the early times into groups of their own with an sdf_cond, so those are skipped.
proc late_outputs {text} {
  set found {}
  set pin ""
  set timing ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*timing\(\) \{} $line]} {
      set timing [dict create related "" type "" early 0 values {}]
      set table ""
      continue
    }
    if {$timing eq ""} {
      continue
    }
    if {[regexp {related_pin : "([^"]+)"} $line -> related]} {
      dict set timing related $related
    }
    if {[regexp {timing_type : (\w+)} $line -> type]} {
      dict set timing type $type
    }
    if {[regexp {sdf_cond :} $line]} {
      dict set timing early 1
    }
    if {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
      continue
    }
    if {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
      set table ""
    }
    if {$table ne "" && [regexp {"([^"]+)"} $line -> numbers]} {
      dict lappend timing values {*}[split $numbers ,]
    }
    if {[regexp {^      \}$} $line]} {
      set values [dict get $timing values]
      if {[dict get $timing type] eq "rising_edge" && ![dict get $timing early] && [llength $values]} {
        dict set found "[dict get $timing related] $pin" [tcl::mathfunc::max {*}$values]
      } elseif {[dict get $timing type] eq "max_clock_tree_path" && [llength $values]} {
        dict set found "insertion $pin" [lindex $values 0]
      }
      set timing ""
    }
  }
  return $found
}

# Read the clock of each scan chain from the plain constraints
if {$mode eq "shift"} {
  set scan_clocks {}
  foreach line [split [read_file [file join $dir tpp_shift.sdc]] \n] {
    if {[regexp {^set_(?:input|output)_delay -clock (\S+) .*\[get_ports \{?(scan_(?:in|out)\[\d+\])\}?\]$} $line -> clock port]} {
      dict set scan_clocks $port $clock
    }
  }
  set scan_ports [lsearch -all -inline -regexp [dict keys $pins] {^scan_(in|out)\[}]
  if {[llength $scan_ports] == 0 || [lsort [dict keys $scan_clocks]] ne [lsort $scan_ports]} {
    cannot_run "tpp_shift.sdc gives [dict size $scan_clocks] of the [llength $scan_ports] scan ports a clock"
  }
}

# Each mode has its own models, from slow to fast
set models [dict get {func {tpp_slow tpp_typ tpp_fast} shift {tpp_shift_slow tpp_shift_fast}} $mode]
set resets {rst_core_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n}
foreach model $models {
  set path $dir/$model.lib
  set text [read_file $path]
  read_liberty $path
  set cell [lindex [get_lib_cells -quiet $model/tpp] 0]
  if {$cell eq ""} {
    verdict 0 "$path holds the cell tpp"
    set late($model) {}
    continue
  }
  set missing {}
  dict for {pin entry} $pins {
    if {[get_lib_pins -quiet $model/tpp/$pin] eq ""} {
      lappend missing $pin
    }
  }
  verdict [expr {[llength $missing] == 0}] "$model has every signal pin (missing: [llength $missing] [lrange $missing 0 4])"
  set clocks {}
  foreach clock {clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
    set lib_pin [lindex [get_lib_pins -quiet $model/tpp/$clock] 0]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
      lappend clocks $clock
    }
  }
  verdict [expr {[llength $clocks] == 6}] "$model marks [llength $clocks] of 6 clock pins as clocks"

  # Sort the arcs by role and by the pin that they end on
  set roles {}
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    dict incr roles $role
    set from [$arc_set from]
    set from_name [expr {$from eq "NULL" ? "" : [$from name]}]
    dict lappend arcs [[$arc_set to] name] [list $from_name $role]
  }
  puts "handoff check: $model arcs: [join [lmap {role count} $roles { format "%s %d" $role $count }] {, }]"
  foreach role {setup hold {Reg Clk to Q}} {
    verdict [expr {[dict exists $roles $role] && [dict get $roles $role] > 0}] "$model has $role arcs"
  }

  # See no check on the core and lane resets
  # Their release is asynchronous, so a setup, hold, recovery or removal arc on one of them
  # would have the chip time it as a synchronous input.
  set checked {}
  foreach reset $resets {
    set found [expr {[dict exists $arcs $reset] ? [dict get $arcs $reset] : {}}]
    set shown [lmap arc $found { join $arc " " }]
    puts "handoff check: $model $reset arcs: [expr {[llength $shown] ? [join $shown {, }] : {none}}]"
    foreach arc $found {
      if {[lindex $arc 1] in {setup hold recovery removal}} {
        lappend checked "[lindex $arc 0] $reset [lindex $arc 1]"
      }
    }
  }
  verdict [expr {[llength $checked] == 0}] \
    "$model puts no setup, hold, recovery or removal check on [join $resets {, }] (found: [llength $checked] [lrange $checked 0 3])"

  # See the scan ports timed in shift
  # Every scan input must have setup and hold against the clock of its chain, and every scan
  # output a clock-to-output from it.
  if {$mode eq "shift"} {
    set untimed {}
    set sample {}
    dict for {port clock} $scan_clocks {
      set found [expr {[dict exists $arcs $port] ? [lsort -unique [dict get $arcs $port]] : {}}]
      set wanted [expr {[string match scan_in* $port] ? {setup hold} : {{Reg Clk to Q}}}]
      foreach role $wanted {
        if {[list $clock $role] ni $found} {
          lappend untimed "$clock $port $role"
        }
      }
      if {$port in {scan_in[0] scan_out[0] scan_in[12] scan_out[12] scan_in[19] scan_out[19]}} {
        lappend sample "$port [join [lmap arc $found { join $arc " " }] {, }]"
      }
    }
    puts "handoff check: $model scan arcs, for example: [join $sample {; }]"
    verdict [expr {[llength $untimed] == 0}] \
      "$model times all [dict size $scan_clocks] scan ports against the clocks of their chains (untimed: [llength $untimed] [lrange $untimed 0 3])"
  }

  set late($model) [late_outputs $text]
  set insertion [dict filter $late($model) key "insertion *"]
  puts "handoff check: $model clock-tree insertion at the fastest slew, ns: [join [lmap {key time} $insertion { format "%s %.3f" [lindex $key 1] $time }] {, }]"
  verdict [expr {[dict size $insertion] == 6}] "$model gives the clock-tree insertion of [dict size $insertion] of 6 clocks"
  set late($model) [dict remove $late($model) {*}[dict keys $insertion]]
}

# Compare the corners
# Each faster model must give a shorter clock-to-output on every arc than the slower one. A
# model written with both corners loaded carries the slow figures in both.
foreach slower [lrange $models 0 end-1] faster [lrange $models 1 end] {
  set not_shorter {}
  dict for {arc time} $late($slower) {
    if {![dict exists $late($faster) $arc] || [dict get $late($faster) $arc] >= $time} {
      lappend not_shorter $arc
    }
  }
  verdict [expr {[dict size $late($slower)] > 0 && [llength $not_shorter] == 0}] \
    "$faster clock-to-output is below $slower on all [dict size $late($slower)] arcs (not below: [llength $not_shorter] [lrange $not_shorter 0 2])"
}
foreach clock {clk_core hclk} {
  set times {}
  foreach model $models {
    set values [dict values [dict filter $late($model) key "$clock *"]]
    lappend times [expr {[llength $values] ? [format %.3f [tcl::mathfunc::max {*}$values]] : "none"}]
  }
  puts "handoff check: longest clock-to-output from $clock, [join $models { }]: [join $times { }] ns"
}

if {$failures} {
  puts "handoff check: $failures checks failed"
  exit 1
}
puts "handoff check: every check of $mode passed"

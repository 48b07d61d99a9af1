# Fill parasitics and path timing

proc cannot_run {message} {
  puts "FAIL: fill timing cannot run: $message"
  exit 1
}

proc need {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      cannot_run "$name is not set"
    }
  }
}

proc readable {files} {
  foreach file $files {
    if {![file readable $file]} {
      cannot_run "$file is missing"
    }
  }
}

need {FILL_STEP LAYOUT_DEF LAYOUT_LEFS}
readable [concat $::env(LAYOUT_DEF) $::env(LAYOUT_LEFS)]

# Read the routed layout
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Extract one set of parasitics
# The fill tiles become shapes of the ground net, so that their coupling counts as capacitance
# to ground with a Miller factor of one, the pessimistic case for both setup and hold.
if {$::env(FILL_STEP) eq "extract"} {
  need {RCX_RULES CUT_RESISTANCE SPEF_OUT}
  readable $::env(RCX_RULES)
  dict for {layer ohms} $::env(CUT_RESISTANCE) {
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} {
      cannot_run "no cut layer $layer in the technology"
    }
    $found setResistance $ohms
  }

  if {[info exists ::env(FILL_TILES)] && $::env(FILL_TILES) ne ""} {
    readable $::env(FILL_TILES)
    set ground [$block findNet VSS]
    if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
      cannot_run "the layout has no ground net VSS"
    }
    set wire [odb::dbSWire_create $ground ROUTED]
    set tiles 0
    set source [open $::env(FILL_TILES)]
    while {[gets $source line] >= 0} {
      if {[llength $line] != 5 || ![string is integer -strict [lindex $line 1]]} {
        cannot_run "tile line not understood: $line"
      }
      lassign $line name x1 y1 x2 y2
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        cannot_run "no layer $name for a fill tile"
      }
      odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 FILLWIRE
      incr tiles
    }
    close $source
    if {$tiles == 0} {
      cannot_run "$::env(FILL_TILES) holds no tile"
    }
    puts "fill: $tiles tiles added to VSS"
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF_OUT)
  puts "fill: wrote $::env(SPEF_OUT)"
  exit 0
}

if {$::env(FILL_STEP) ne "time"} {
  cannot_run "FILL_STEP is $::env(FILL_STEP), not extract or time"
}

# Load the corner and mode as sign-off does
need {CORNER_LIBERTY SPEF MODE_SDC PROJECT_ROOT SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE ENDPOINTS RESULTS}
readable [concat $::env(CORNER_LIBERTY) $::env(SPEF) $::env(MODE_SDC) $::env(ENDPOINTS)]
suppress_message STA 1212
foreach liberty $::env(CORNER_LIBERTY) {
  read_liberty $liberty
}
proc annotate {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
}
annotate
set ::clock_tree_built 1

# Drop latencies on pins and loads on supply ports
# Sign-off ignores a latency set on a pin, which only guides the tree builder, and skips a load
# on a supply port, which would crash the timer.
rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
  if {$pin eq "NULL"} {
    real_clock_latency_cmd $clock $pin {*}$args
  }
}
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::real_$command
  proc ::sta::set_$command {port args} [format {
    if {[port_direction $port] ni {power ground}} {
      real_%s $port {*}$args
    }
  } $command]
}

# Read the constraints from the project's root
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::$name $::env($name)
}
set here [pwd]
cd $::env(PROJECT_ROOT)
foreach sdc $::env(MODE_SDC) {
  source $sdc
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
annotate
puts "fill: $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER) with $::env(SPEF)"

# Time each endpoint and list the nets of its worst path
# The nets include the launch and capture clock paths, since fill near the tree moves skew.
set results [open $::env(RESULTS) w]
set source [open $::env(ENDPOINTS)]
set count 0
while {[gets $source line] >= 0} {
  lassign [split $line \t] side role port name
  if {$port} {
    set pin [get_ports -quiet $name]
  } else {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    cannot_run "no pin $name"
  }
  set worst ""
  foreach end [sta::find_timing_paths -to $pin -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    if {[$end check_role] ne $role} continue
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    cannot_run "no $role path ends at $name"
  }
  set nets {}
  set pins [[$worst path] pins]
  set capture [$worst target_clk_path]
  if {$capture ne "NULL"} {
    lappend pins {*}[$capture pins]
  }
  foreach path_pin $pins {
    foreach net [get_nets -quiet -of_objects $path_pin] {
      set db_net [sta::sta_to_db_net $net]
      if {$db_net ne "NULL" && [$db_net getSigType] ni {POWER GROUND}} {
        dict set nets [$db_net getName] 1
      }
    }
  }
  puts $results [join [list $side $role $name [format %.6f [expr {[$worst slack] * 1e9}]] \
    [get_full_name [get_property $worst startpoint]] {*}[dict keys $nets]] \t]
  incr count
}
close $source

# Give the worst slack of the whole design
set worst ""
foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
  if {$worst eq "" || [$end slack] < [$worst slack]} {
    set worst $end
  }
}
if {$worst eq ""} {
  cannot_run "the design has no $side path"
}
puts $results [join [list worst $side [get_full_name [$worst pin]] [format %.6f [expr {[$worst slack] * 1e9}]] \
  [get_full_name [get_property $worst startpoint]] [$worst check_role]] \t]
close $results
if {$count == 0} {
  cannot_run "$::env(ENDPOINTS) names no endpoint"
}
puts "fill: timed $count endpoints"

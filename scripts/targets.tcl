# Outline, utilization and layer targets

set target_utilization 53.0
set utilization_tolerance 1.0
set target_aspect 1.6
set aspect_tolerance 0.01
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set chip_layer TopMetal2

set failures 0
proc verdict {passed text} {
  if {$passed} {
    puts "PASS: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}
proc cannot_run {message} {
  puts "FAIL: the target check cannot run: $message"
  exit 1
}

# Find the inputs
foreach name {START_DEF FINAL_DEF FLOW_CONFIG FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
foreach file [list $::env(START_DEF) $::env(FINAL_DEF) $::env(FLOW_CONFIG)] {
  if {![file readable $file]} {
    cannot_run "$file is missing"
  }
}

# Read the views and the final layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $sram_lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $sram_lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef] {
  if {![file readable $lef]} {
    cannot_run "$lef is missing"
  }
  read_lef $lef
}
read_def $::env(FINAL_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
  cannot_run "$::env(FINAL_DEF) has no rows, so no core area"
}

# Count a master's area unless it is fill or decap
proc counted_area {master} {
  if {[$master getType] eq "CORE_SPACER" || [string match *decap* [$master getName]]} {
    return 0.0
  }
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

puts "Outline"
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance}] \
  [format "die %.2f x %.2f um is %.3f:1, target %.1f:1 within %.0f%%" [expr {[$die dx] / double($dbu)}] \
    [expr {[$die dy] / double($dbu)}] $aspect $target_aspect [expr {100 * $aspect_tolerance}]]

puts "Utilization"

# Measure the netlist that entered placement, with its scan flops and SRAMs
set stream [open $::env(START_DEF)]
set start [read $stream]
close $stream
set first [string first "\nCOMPONENTS " $start]
set last [string first "\nEND COMPONENTS" $start]
if {$first < 0 || $last < $first || ![regexp -start $first {\nCOMPONENTS (\d+) ;} $start -> declared]} {
  cannot_run "$::env(START_DEF) has no COMPONENTS section"
}
set components [string range $start [string first "\n" $start [expr {$first + 1}]] $last]
set start_area 0.0
set start_cells 0
foreach line [split $components \n] {
  if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      cannot_run "master $name of $::env(START_DEF) is unknown"
    }
    set start_area [expr {$start_area + [counted_area $master]}]
    incr start_cells
  } elseif {![regexp {^\s*(\+.*)?;?\s*$} $line]} {
    cannot_run "component line not understood: $line"
  }
}
if {$start_cells != $declared} {
  cannot_run "$::env(START_DEF) declares $declared components and lists $start_cells"
}
set start_utilization [expr {100.0 * $start_area / $core_area}]
verdict [expr {abs($start_utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "starting utilization %.2f%% over %d cells and SRAMs, target %.0f%% +- %.1f point" \
    $start_utilization $start_cells $target_utilization $utilization_tolerance]

# Measure the final layout
set final_area 0.0
set final_cells 0
foreach inst [$block getInsts] {
  set area [counted_area [$inst getMaster]]
  if {$area > 0} {
    set final_area [expr {$final_area + $area}]
    incr final_cells
  }
}
puts [format "INFO: final utilization %.2f%% over %d cells and SRAMs, %+.0f um2 against the start (no limit)" \
  [expr {100.0 * $final_area / $core_area}] $final_cells [expr {($final_area - $start_area) / $dbu / $dbu}]]

puts "Layers"

# Read the flow settings, joining continued lines
set stream [open $::env(FLOW_CONFIG)]
set text [string map {"\\\n" " "} [read $stream]]
close $stream
set settings [dict create]
foreach line [split $text \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
if {![dict exists $settings MAX_ROUTING_LAYER]} {
  cannot_run "the flow settings give no MAX_ROUTING_LAYER"
}
set top [dict get $settings MAX_ROUTING_LAYER]
if {$top ni $layer_order} {
  cannot_run "MAX_ROUTING_LAYER is $top, which is no layer of the kit"
}
verdict [expr {[lsearch $layer_order $top] < [lsearch $layer_order $chip_layer]}] \
  "signal routing ends at $top, which must lie below $chip_layer"

# Look for the chip layer in every flow script that the settings name
set flow_dir [file dirname [file normalize $::env(FLOW_CONFIG)]]
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
set scripts {}
dict for {key value} $settings {
  foreach word $value {
    if {[regexp {\$\(FLOW_DIR\)/(\S+\.tcl)$} $word -> file]} {
      lappend scripts [file join $flow_dir $file]
    }
  }
}
if {[llength $scripts] == 0} {
  cannot_run "the flow settings name no script of the flow"
}
set uses {}
foreach script [lsort -unique $scripts] {
  if {![file readable $script]} {
    cannot_run "$script is missing"
  }
  set stream [open $script]
  set number 0
  foreach line [split [read $stream] \n] {
    incr number
    if {![regexp {^\s*#} $line] && [string match *$chip_layer* $line]} {
      lappend uses "[file tail $script]:$number"
    }
  }
  close $stream
}
verdict [expr {[llength $uses] == 0}] \
  "no command of the [llength [lsort -unique $scripts]] flow scripts names $chip_layer[expr {[llength $uses] ? ": [join $uses {, }]" : ""}]"

if {$failures > 0} {
  puts "RESULT: FAIL, $failures targets missed"
  exit 1
}
puts "RESULT: PASS"

# Layout at one corner

# Stop a report that cannot measure
proc cannot_run {message} {
  puts "FAIL: the report cannot run: $message"
  exit 1
}

# Find the inputs
foreach name {LAYOUT_DEF LAYOUT_SPEF CORNER CORNER_LIBERTY MODE_SDC FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  cannot_run "CORNER is $corner, not slow or fast"
}
set estimated [expr {$::env(LAYOUT_SPEF) eq "estimate"}]
set inputs [list $::env(LAYOUT_DEF) $::env(MODE_SDC) {*}$::env(CORNER_LIBERTY)]
if {!$estimated} {
  lappend inputs $::env(LAYOUT_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    cannot_run "$file is missing"
  }
}

# Read the views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $sram_lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $sram_lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef]
foreach lef $lefs {
  if {![file readable $lef]} {
    cannot_run "$lef is missing"
  }
  read_lef $lef
}
foreach liberty $::env(CORNER_LIBERTY) {
  read_liberty $liberty
}
puts "Layout: reading $::env(LAYOUT_DEF)"
read_def $::env(LAYOUT_DEF)

# Take the constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Annotate the parasitics
# Placement estimates serve only while no routed layout exists, and the report says so.
if {$estimated} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  read_spef $::env(LAYOUT_SPEF)

  # Count the drivers without parasitics whose nets have loads
  # Unread inputs, such as the unused AHB-Lite signals, drive nothing and need no parasitics.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set counts 0
  set missing {}
  foreach line [split [string trim $annotation] \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      incr counts
    } elseif {[regexp {^\s+(\S+)$} $line -> driver]} {
      set pin [get_pins -quiet $driver]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[get_ports -quiet $driver] ne ""} {
        set net [get_nets -quiet $driver]
      } else {
        cannot_run "the parasitic annotation report names $driver, which is no pin or port"
      }
      set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
      if {$loads > 0} {
        lappend missing $driver
      }
    } elseif {$line ne ""} {
      cannot_run "the parasitic annotation report has a line that is not understood: $line"
    }
  }
  if {$counts != 2} {
    cannot_run "the parasitic annotation report has no counts of unannotated drivers"
  }
  if {[llength $missing] > 0} {
    cannot_run "loaded drivers without parasitics in $::env(LAYOUT_SPEF): [llength $missing], first [lindex $missing 0]"
  }
  set parasitics "read from $::env(LAYOUT_SPEF)"
}
puts "Corner: $corner, parasitics $parasitics"

# Give a pin's arrival in ns, failing on a pin that the timer has not reached
proc arrival {pin which} {
  set value [get_property $pin arrival_$which]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    cannot_run "[get_full_name $pin] has no $which arrival ($value)"
  }
  return $value
}

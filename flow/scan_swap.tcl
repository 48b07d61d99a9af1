# Scan flop swap

# Replace each plain flop by its scan twin under the same name and nets. The swap is done
# on the database before the power grid exists, because the scan replacement command of the
# flow crashes on this kit once the grid is built.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin [dict create {*}$::env(SCAN_FLOP_MAP)]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 930 "the design has no scan_en net"
}

# Find the flops by master
set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    lappend flops $inst
  } elseif {![$master isBlock] && [$master isSequential] && [lsearch -exact [concat [dict values $scan_twin] $::env(SCAN_CLOCK_GATES)] [$master getName]] < 0} {
    lappend others "[$inst getName] ([$master getName])"
  }
}
if {$others ne {}} {
  utl::error FLW 931 "[llength $others] registers have no scan twin, such as [lindex $others 0]"
}

# Swap them, keeping every connection, and join the scan enable
set count [dict create]
foreach inst $flops {
  set name [$inst getName]
  set plain [[$inst getMaster] getName]
  set twin [$db findMaster [dict get $scan_twin $plain]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  dict incr count "$plain to [$twin getName]"
}
dict for {swap number} $count {
  puts "Scan: $number flops from $swap"
}
puts "Scan: [llength $flops] flops swapped"

# Read the constraints again
# Exceptions that named a swapped flop were dropped with it; they find the new flop by name.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

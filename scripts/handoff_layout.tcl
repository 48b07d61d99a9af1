# Abstract and netlist for the hand-off

proc cannot_run {message} {
  puts "FAIL: handoff abstract: $message"
  exit 1
}

# Find the inputs
foreach name {ROUTED_ODB HANDOFF_LEF HANDOFF_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
if {![file readable $::env(ROUTED_ODB)] || [file size $::env(ROUTED_ODB)] == 0} {
  cannot_run "$::env(ROUTED_ODB) is missing or empty"
}
puts "handoff abstract: reading $::env(ROUTED_ODB)"
read_db $::env(ROUTED_ODB)

# Write the abstract
# Every layer that the block uses is obstructed over the whole core, because the metal fill
# of the GDS covers the channels between the routes, where a chip route would break its spacing.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Write the netlist without supply pins and without the cells that have no signal pin
# Antenna diodes stay, since they load the nets of the parasitics.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : 1} }]
    if {![$master isBlock] && [llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "handoff abstract: [llength $physical] cells without signal pins left out of the netlist"
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

foreach file [list $::env(HANDOFF_LEF) $::env(HANDOFF_NETLIST)] {
  if {![file exists $file] || [file size $file] == 0} {
    cannot_run "$file was not written"
  }
  puts [format "handoff abstract: %s, %.1f kB" $file [expr {[file size $file] / 1e3}]]
}

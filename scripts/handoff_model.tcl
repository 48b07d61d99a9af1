# Timing model for the hand-off

proc cannot_run {message} {
  puts "FAIL: handoff timing model: $message"
  exit 1
}

# Find the inputs
foreach name {ROUTED_ODB CORNER CORNER_LIBERTY CORNER_SPEF MODEL_SDC HANDOFF_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
set corner $::env(CORNER)
foreach file [list $::env(ROUTED_ODB) $::env(CORNER_SPEF) $::env(MODEL_SDC) {*}$::env(CORNER_LIBERTY)] {
  if {![file readable $file] || [file size $file] == 0} {
    cannot_run "$file is missing or empty"
  }
}

# Load this corner alone
# With a second corner in the session the model takes the slow clock-to-output at every
# corner, which would hide hold misses at the chip level.
foreach liberty $::env(CORNER_LIBERTY) {
  read_liberty $liberty
}
puts "handoff timing model: reading $::env(ROUTED_ODB) at the $corner corner"
read_db $::env(ROUTED_ODB)
read_spef $::env(CORNER_SPEF)

# Count the loaded drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  cannot_run "the parasitic annotation report has no count of unannotated drivers"
}
puts "handoff timing model: $unannotated drivers without parasitics"

# Time the mode without the driving cell of the inputs
puts "handoff timing model: reading $::env(MODEL_SDC)"
read_sdc $::env(MODEL_SDC)
if {[llength [all_clocks]] != 6} {
  cannot_run "$::env(MODEL_SDC) gives [llength [all_clocks]] clocks, not 6"
}
report_worst_slack -max
report_worst_slack -min

# Write the model, with the library named after its file
set library [file rootname [file tail $::env(HANDOFF_LIB)]]
write_timing_model -library_name $library -cell_name tpp $::env(HANDOFF_LIB)
if {![file exists $::env(HANDOFF_LIB)] || [file size $::env(HANDOFF_LIB)] == 0} {
  cannot_run "no timing model was written"
}
puts [format "handoff timing model: %s, %.1f kB" $::env(HANDOFF_LIB) [expr {[file size $::env(HANDOFF_LIB)] / 1e3}]]

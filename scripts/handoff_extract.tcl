# Parasitics for the hand-off

proc cannot_run {message} {
  puts "FAIL: handoff parasitics: $message"
  exit 1
}

# Find the inputs
foreach name {ROUTED_ODB TECH_LEF RCX_RULES HANDOFF_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
foreach file [list $::env(ROUTED_ODB) $::env(TECH_LEF) $::env(RCX_RULES)] {
  if {![file readable $file] || [file size $file] == 0} {
    cannot_run "$file is missing or empty"
  }
}
puts "handoff parasitics: reading $::env(ROUTED_ODB)"
read_db $::env(ROUTED_ODB)

# Restore the cut resistances of the technology LEF
# The flow's set_layer_rc leaves a tenth of them in the database, and the extraction rules
# hold none, so the vias would be too weak at every corner.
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
      cannot_run "cut layer $layer_name of the technology LEF is not in the database"
    }
    puts [format "handoff parasitics: %s at %.2f ohm a cut, %.2f in the database" $layer_name $ohms [$layer getResistance]]
    $layer setResistance $ohms
    incr restored
  }
}
close $lef
if {$restored == 0} {
  cannot_run "no cut resistance found in $::env(TECH_LEF)"
}

# Extract with the platform's rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(HANDOFF_DIR)/tpp_nominal.spef.tmp
write_spef $nominal
if {![file exists $nominal] || [file size $nominal] == 0} {
  cannot_run "extraction wrote no SPEF"
}

# Write one file per corner
# The rules hold one nominal model. The sign-off corners take its capacitance 12% higher at the
# slow corner and 12% lower at the fast one, with resistance as extracted, so each file carries
# its factor in the capacitance unit of its header.
set input [open $nominal]
set spef [read $input]
close $input
file delete $nominal
if {[regexp -all {\n\*D_NET } $spef] == 0} {
  cannot_run "the extracted SPEF holds no net"
}
foreach {corner factor} {slow 1.12 typ 1.00 fast 0.88} {
  set unit [expr {$factor == 1.0 ? "1" : $factor}]
  if {[regsub {\n\*C_UNIT 1 PF\n} $spef "\n*C_UNIT $unit PF\n" scaled] != 1} {
    cannot_run "the extracted SPEF has no capacitance unit of 1 PF"
  }
  set path $::env(HANDOFF_DIR)/tpp_$corner.spef
  set output [open $path w]
  puts -nonewline $output $scaled
  close $output
  puts [format "handoff parasitics: %s with capacitance unit %s pF, %.1f MB" $path $unit [expr {[file size $path] / 1e6}]]
}
puts "handoff parasitics: [regexp -all {\n\*D_NET } $spef] nets"

# Gate-level copy of an RTL for equivalence

yosys -import

# Read the settings
# The checker takes a candidate only as a netlist, so the RTL is mapped to generic gates
# without optimization. GATE_TIE ("cell pin") ties a pin of every instance of a cell high,
# GATE_ADD_INPUT adds unread inputs to the top, GATE_JOIN ("input source") drives one input of
# the top from another, and GATE_UNDEFINED=zero gives undefined bits a value.
set top $::env(GATE_TOP)
set output $::env(GATE_OUT)
set tie [expr {[info exists ::env(GATE_TIE)] ? $::env(GATE_TIE) : ""}]
set added [expr {[info exists ::env(GATE_ADD_INPUT)] ? $::env(GATE_ADD_INPUT) : ""}]
set joined [expr {[info exists ::env(GATE_JOIN)] ? $::env(GATE_JOIN) : ""}]
set removed [expr {[info exists ::env(GATE_REMOVE_PORT)] ? $::env(GATE_REMOVE_PORT) : ""}]
set undefined [expr {[info exists ::env(GATE_UNDEFINED)] ? $::env(GATE_UNDEFINED) : "keep"}]
yosys log "gate level: $top from [llength $::env(GATE_FILES)] files into $output"

# Read the cells and the RTL
foreach liberty $::env(GATE_LIBERTY) {
  yosys read_liberty -lib $liberty
}
yosys read_slang --ignore-assertions --top $top {*}$::env(GATE_FILES)
yosys hierarchy -top $top

# Tie the named pin of every instance of a cell high
# The front end flattens the design, so the instances are found by their cell.
if {$tie ne ""} {
  lassign $tie cell pin
  set listing [file rootname $output].instances
  yosys tee -q -o $listing select -list $top/t:$cell
  set handle [open $listing]
  set instances [lsearch -all -inline -not [split [read $handle] "\n"] ""]
  close $handle
  file delete $listing
  if {[llength $instances] == 0} {
    error "gate level: no instance of $cell to tie"
  }
  yosys cd $top
  foreach instance $instances {
    set name [lindex [split $instance /] end]
    yosys log "gate level: $pin of $name tied high"
    yosys connect -port $name $pin 1'1
  }
  yosys cd
}

# Add the inputs that the other design has
foreach input $added {
  yosys log "gate level: input $input added to $top"
  yosys add -input $input 1 $top
}

# Map to generic gates
yosys proc

# Drive one input from another
if {$joined ne ""} {
  lassign $joined input source
  yosys log "gate level: input $input driven from $source"
  yosys delete -port $top/$input
  yosys cd $top
  yosys connect -set $input $source
  yosys cd
}
yosys flatten
yosys memory
yosys opt_dff -nodffe -nosdff
yosys opt_clean
yosys techmap
yosys opt_clean

# Give undefined bits a value
# The checker refuses x in a candidate. An x of the RTL is a free choice, so zero is one
# implementation of it. The golden keeps its x.
if {$undefined eq "zero"} {
  yosys log "gate level: undefined bits set to 0"
  yosys setundef -zero -undriven
}

# Write the netlist
if {$removed ne ""} {
  yosys log "gate level: port $removed taken off $top"
  yosys delete -port $top/$removed
}
yosys write_verilog -noattr -noexpr $output
yosys stat

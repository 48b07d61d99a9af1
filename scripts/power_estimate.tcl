# Power estimate of planned measures

# Read the inputs of the sign-off power run
# POWER_RUN is the folder of a sign-off run. Its power script names the Liberty files, the
# database, the parasitics and the activity that sign-off computed the power with.
proc fail {message} {
  puts "FAIL: power-estimate: $message"
  exit 1
}

proc script_value {text name} {
  if {![regexp -line "^set ::so::$name (.*)\$" $text -> value]} {
    fail "the sign-off power script sets no ::so::$name"
  }
  if {[string match {\[list *} $value]} {
    return [regexp -all -inline {"[^"]*"} $value]
  }
  return $value
}

foreach name {POWER_RUN MEASURES} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set run $::env(POWER_RUN)
set power_script $run/power/power.tcl
foreach file [list $power_script $run/power/ports.sdc $run/report.json $::env(MEASURES)] {
  if {![file isfile $file] || [file size $file] == 0} { fail "$file is missing or empty" }
}
set handle [open $power_script]
set text [read $handle]
close $handle
set libs {}
foreach lib [script_value $text libs] { lappend libs [string trim $lib {"}] }
set odb [string trim [script_value $text odb] {"}]
set spef [string trim [script_value $text spef] {"}]
set activity [string trim [script_value $text annotate] {"}]
foreach file [concat $libs [list $odb $spef $activity]] {
  if {![file isfile $file]} { fail "$file is missing" }
}

# Load the design as sign-off did
puts "power-estimate: reading $odb"
namespace eval ::so {}
foreach lib $libs { read_liberty $lib }
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
puts "power-estimate: reading the activity $activity"
source $activity

proc total_mw {} {
  set figures [sta::design_power [sta::cmd_scene]]
  return [expr {[lindex $figures 3] * 1e3}]
}

# Match sign-off's figure
# The first element of design_power is the whole design; its total must equal sign-off's
# power_mw within 0.01 mW, or the estimate does not start from the same activity.
set handle [open $run/report.json]
set report [read $handle]
close $handle
if {![regexp {"power_mw": ([0-9.eE+-]+)} $report -> signoff_mw]} { fail "report.json has no power_mw" }
set base_mw [total_mw]
puts [format "power-estimate: base %.3f mW, sign-off %.3f mW" $base_mw $signoff_mw]
if {abs($base_mw - $signoff_mw) > 0.01} { fail "the base power differs from sign-off's" }

# Apply each measure alone
# A row is: name, pin pattern, factor. The toggle rate of every pin that the pattern matches
# is multiplied by the factor, its duty is kept, and the power is computed again.
set handle [open $::env(MEASURES)]
set rows [split [read $handle] "\n"]
close $handle
set measured 0
foreach row $rows {
  set row [string trim $row]
  if {$row eq "" || [string index $row 0] eq "#"} continue
  if {[llength $row] != 3 || ![string is double -strict [lindex $row 2]]} { fail "row not understood: $row" }
  lassign $row name pattern factor
  set pins [get_pins -quiet -hierarchical $pattern]
  if {[llength $pins] == 0} { fail "$name: no pin matches $pattern" }
  set saved {}
  foreach pin $pins {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($key)]} { fail "$name: no activity for $key" }
    lassign $::so::activity($key) density duty
    lappend saved $pin $density $duty
    sta::set_power_pin_activity $pin [expr {$density * $factor}] $duty
  }
  set after_mw [total_mw]
  foreach {pin density duty} $saved { sta::set_power_pin_activity $pin $density $duty }
  puts [format "ESTIMATE %s pins %d factor %.3f saves %.3f mW (%.3f to %.3f)" \
    $name [llength $pins] $factor [expr {$base_mw - $after_mw}] $base_mw $after_mw]
  incr measured
}
if {$measured == 0} { fail "no measure in $::env(MEASURES)" }
if {abs([total_mw] - $base_mw) > 1e-6} { fail "the activity was not restored" }
puts "power-estimate: $measured measures"

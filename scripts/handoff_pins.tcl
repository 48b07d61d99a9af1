# Pin order for the hand-off

proc cannot_run {message} {
  puts "FAIL: handoff pins: $message"
  exit 1
}

# Find the inputs
foreach name {ROUTED_DEF HANDOFF_PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
if {![file readable $::env(ROUTED_DEF)] || [file size $::env(ROUTED_DEF)] == 0} {
  cannot_run "$::env(ROUTED_DEF) is missing or empty"
}
puts "handoff pins: reading $::env(ROUTED_DEF)"

# Read the units, the die and the PINS section
set def [open $::env(ROUTED_DEF)]
set units 0
set die {}
set pins {}
set section 0
set declared -1
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
    set die [list $x1 $y1 $x2 $y2]
    continue
  }
  if {[regexp {^PINS (\d+)} $line -> declared]} {
    set section 1
    continue
  }
  if {!$section} {
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+) \+ NET \S+(.*)} $line -> name rest]} {
    set pin $name
    set special [string match "* SPECIAL *" "$rest "]
    regexp {DIRECTION (\w+)} $rest -> direction
    dict set pins $pin [dict create direction [string tolower $direction] special $special shapes {}]
  } elseif {[regexp {^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    dict with pins $pin {
      lappend shapes [list $layer $x1 $y1 $x2 $y2]
    }
  } elseif {[regexp {^\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
    if {$orient ne "N"} {
      cannot_run "$pin is placed in orientation $orient, which this script does not turn"
    }
    dict set pins $pin origin [list $x $y]
  }
}
close $def
if {$units == 0 || [llength $die] != 4} {
  cannot_run "no units or die area in $::env(ROUTED_DEF)"
}
if {$declared < 0 || [dict size $pins] != $declared} {
  cannot_run "the PINS section declares $declared pins and holds [dict size $pins]"
}

# Place each signal pin on its edge
# The supply pins are straps over the whole core and stand in the abstract, not in this list.
lassign $die die_x1 die_y1 die_x2 die_y2
set edges {west {} east {} south {} north {}}
set supplies 0
dict for {pin entry} $pins {
  if {[dict get $entry special]} {
    incr supplies
    continue
  }
  if {![dict exists $entry origin] || [llength [dict get $entry shapes]] != 1} {
    cannot_run "$pin has no position or more than one shape"
  }
  lassign [dict get $entry origin] x y
  lassign [lindex [dict get $entry shapes] 0] layer x1 y1 x2 y2
  set center_x [expr {$x + ($x1 + $x2) / 2.0}]
  set center_y [expr {$y + ($y1 + $y2) / 2.0}]
  set distances [list west [expr {$center_x - $die_x1}] east [expr {$die_x2 - $center_x}] \
    south [expr {$center_y - $die_y1}] north [expr {$die_y2 - $center_y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set along [expr {$edge in {west east} ? $center_y : $center_x}]
  dict lappend edges $edge [list $along $pin [dict get $entry direction] $layer \
    [expr {$center_x / $units}] [expr {$center_y / $units}]]
}

# Write them edge by edge, west to east or south to north
set csv [open $::env(HANDOFF_PINS) w]
puts $csv "pin,direction,edge,order,layer,x_um,y_um"
set written 0
foreach edge {west north east south} {
  set order 0
  foreach row [lsort -real -index 0 [dict get $edges $edge]] {
    lassign $row along pin direction layer x y
    incr order
    incr written
    puts $csv [format "%s,%s,%s,%d,%s,%.3f,%.3f" $pin $direction $edge $order $layer $x $y]
  }
  puts "handoff pins: $order on the $edge edge"
}
close $csv
if {$written == 0} {
  cannot_run "no signal pin was found"
}
puts "handoff pins: $::env(HANDOFF_PINS) with $written signal pins, $supplies supply pins left out"

# Supply and macro checks

set block [ord::get_db_block]

# Stop on a supply pin without a net
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$open ne {}} {
  utl::error FLW 940 "[llength $open] supply pins are unconnected, such as [lindex $open 0]"
}

# Stop on a grid that leaves a shape or a macro pin unjoined
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}

# Stop on a macro outside the core, off the grid or over another one
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    utl::error FLW 941 "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 942 "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    utl::error FLW 943 "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    set width [expr {min([$box xMax], [$near xMax]) - max([$box xMin], [$near xMin])}]
    set height [expr {min([$box yMax], [$near yMax]) - max([$box yMin], [$near yMin])}]
    if {$other ne $inst && $width > 0 && $height > 0} {
      utl::error FLW 944 "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
puts "Checks: supplies connected, grid joined, [llength $macros] macros legal"

# Design entering placement

# Write it for the floorplan check, which takes the starting utilization from it
write_def $::env(RESULTS_DIR)/3_2_place_start.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
puts [format "Placement: starting utilization %.2f %% of a core of %.0f um2" \
  [expr {100.0 * $area / ([$core dx] * double([$core dy]))}] [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]

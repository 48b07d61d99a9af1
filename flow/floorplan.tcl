# Outline and starting utilization

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area as it will enter placement
# Every flop counts as its scan twin, and every tie cell once for each pin that it holds,
# since the floorplan gives each tied pin a tie cell of its own.
set scan_twin [dict create {*}$::env(SCAN_FLOP_MAP)]
set ties [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set cell_area 0.0
set sram_area 0.0
set sram_heights {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set copies 1
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  } elseif {[lsearch -exact $ties [$master getName]] >= 0} {
    set copies 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr copies [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
      }
    }
  }
  set area [expr {$copies * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    dict set sram_heights [$master getName] [expr {double([$master getHeight]) / $dbu}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Read the fixed outline
lassign $::env(CORE_AREA) core_x1 core_y1 core_x2 core_y2
lassign $::env(DIE_AREA) die_x1 die_y1 die_x2 die_y2
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]

# Check the calibration column against the core height
# A column holds two pairs of SRAMs, each around its adder channel, back to back.
set cal_height [dict get $sram_heights RM_IHPSG13_1P_512x32_c2_bm_bist]
set column_height [expr {4.0 * $cal_height + 2.0 * (2.0 * $::env(SRAM_PIN_HALO) + $::env(ADDER_CHANNEL)) + $::env(SRAM_PIN_HALO)}]
if {$core_height < $column_height} {
  utl::error FLW 901 [format "core height %.2f um is below the calibration column of %.2f um" $core_height $column_height]
}

# Stop when the netlist leaves the utilization range of the outline
set utilization [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]
lassign $::env(FLOORPLAN_UTILIZATION_RANGE) least most
puts [format "Floorplan: cells %.0f um2 with scan flops, SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $sram_area $core_width $core_height [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]]
puts [format "Floorplan: starting utilization %.2f %%, range %.1f to %.1f %%, column %.2f of %.2f um" \
  $utilization $least $most $column_height $core_height]
if {$utilization < $least || $utilization > $most} {
  utl::error FLW 902 [format "starting utilization %.2f %% is outside %.1f to %.1f %% in the fixed outline" $utilization $least $most]
}

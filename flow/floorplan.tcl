# Die and core size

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

# Solve the die for the utilization and the aspect ratio
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
lassign $::env(FLOORPLAN_MARGIN) margin_x margin_y
set core_area [expr {($cell_area + $sram_area) / $utilization}]
set b [expr {2.0 * $margin_x + 2.0 * $aspect * $margin_y}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Snap the core to whole rows and sites
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq $::env(PLACE_SITE)} {
      set site_width [expr {double([$candidate getWidth]) / $dbu}]
      set row_height [expr {double([$candidate getHeight]) / $dbu}]
    }
  }
}
set core_height [expr {round(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
set core_width [expr {round(($aspect * $die_height - 2.0 * $margin_x) / $site_width) * $site_width}]

# Check the calibration column against the core height
# A column holds two pairs of SRAMs, each around its adder channel, back to back.
set cal_height [dict get $sram_heights RM_IHPSG13_1P_512x32_c2_bm_bist]
set column_height [expr {4.0 * $cal_height + 2.0 * (2.0 * $::env(SRAM_PIN_HALO) + $::env(ADDER_CHANNEL)) + $::env(SRAM_PIN_HALO)}]
if {$core_height < $column_height} {
  utl::error FLW 901 [format "core height %.2f um is below the calibration column of %.2f um" $core_height $column_height]
}

set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Floorplan: cells %.0f um2 with scan flops, SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $sram_area $core_width $core_height $die_width $die_height]
puts [format "Floorplan: starting utilization %.2f %%, column %.2f of %.2f um" \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}] $column_height $core_height]

# Macro placement

source [file join [file dirname [info script]] regions.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set pin_halo $::env(SRAM_PIN_HALO)
set side_halo $::env(SRAM_SIDE_HALO)

# Find the SRAMs by master, and number them by instance name
set calibration {}
set transpose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [$master getName] {
    RM_IHPSG13_1P_512x32_c2_bm_bist {
      if {![regexp {cal\D*(\d+)} [$inst getName] -> table]} {
        utl::error FLW 910 "calibration SRAM [$inst getName] has no table number in its name"
      }
      dict set calibration $table $inst
      set cal_width [expr {double([$master getWidth]) / $dbu}]
      set cal_height [expr {double([$master getHeight]) / $dbu}]
    }
    RM_IHPSG13_1P_64x64_c2_bm_bist {
      if {![regexp {bank\D*(\d+)} [$inst getName] -> bank]} {
        utl::error FLW 911 "transpose SRAM [$inst getName] has no bank number in its name"
      }
      dict set transpose $bank $inst
      set bank_length [expr {double([$master getWidth]) / $dbu}]
      set bank_depth [expr {double([$master getHeight]) / $dbu}]
    }
  }
}
if {[dict size $calibration] != 8 || [dict size $transpose] != 2} {
  utl::error FLW 912 "expected 8 calibration and 2 transpose SRAMs, found [dict size $calibration] and [dict size $transpose]"
}

# Snap a core offset to the site grid or to whole rows
# SRAMs that touch the core edge are not snapped, so that they sit flush with it.
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Stand the transpose banks on end in the east band
# Bank 0 is turned to face east (R90) and bank 1 to face west (R270), so that both face the
# shared channel. Bank 1 sits flush with the east edge of the core, and the pair is centred
# in height.
set bank1_x [expr {$core_width - $bank_depth}]
set bank0_x [snap [expr {$bank1_x - 2 * $pin_halo - $::env(TRANSPOSE_CHANNEL) - $bank_depth}] $site_width]
set bank_y [snap [expr {($core_height - $bank_length) / 2.0}] $row_height]
set placement [list \
  [dict get $transpose 0] $bank0_x $bank_y R90 east \
  [dict get $transpose 1] $bank1_x $bank_y R270 west]

# Spread the two calibration columns evenly between the lane band and the east band
set free_width [expr {$bank0_x - $side_halo - $::lane_band_width - 2 * $cal_width}]
set gap [expr {$free_width / 3.0}]
if {$gap < 2 * $side_halo} {
  utl::error FLW 913 [format "calibration columns leave gaps of %.1f um" $gap]
}
set column_x [list \
  [snap [expr {$::lane_band_width + $gap}] $site_width] \
  [snap [expr {$::lane_band_width + 2 * $gap + $cal_width}] $site_width]]

# Stack two pairs in each column around their adder channels
# The electromagnetic SRAM of pair k (table k) is flipped so that its pins face up, and the
# hadronic SRAM (table 4 + k) faces down across the channel. The lower pair sits on the south
# edge of the core and the upper pair under the north edge; pairs 0 and 1 form the south row.
set pair_span [expr {2 * $pin_halo + $::env(ADDER_CHANNEL)}]
set lower_had_y [snap [expr {$cal_height + $pair_span}] $row_height]
set upper_had_y [expr {$core_height - $cal_height}]
set upper_em_y [snap [expr {$upper_had_y - $pair_span - $cal_height}] $row_height]
foreach {pair column row} {0 0 lower 1 1 lower 2 0 upper 3 1 upper} {
  set x [lindex $column_x $column]
  if {$row eq "lower"} {
    set em_y 0.0
    set had_y $lower_had_y
  } else {
    set em_y $upper_em_y
    set had_y $upper_had_y
  }
  lappend placement [dict get $calibration $pair] $x $em_y MX north
  lappend placement [dict get $calibration [expr {4 + $pair}]] $x $had_y R0 south
}

# Place and fence each SRAM
# The halo is a hard placement blockage, wide on the pin edge and narrow elsewhere.
foreach {inst x y orient pin_edge} $placement {
  set x [expr {$core_x + $x}]
  set y [expr {$core_y + $y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  set box [$inst getBBox]
  set halo [dict create west $side_halo east $side_halo south $side_halo north $side_halo]
  dict set halo $pin_edge $pin_halo
  set x1 [expr {max([$box xMin] - round([dict get $halo west] * $dbu), [$core xMin])}]
  set y1 [expr {max([$box yMin] - round([dict get $halo south] * $dbu), [$core yMin])}]
  set x2 [expr {min([$box xMax] + round([dict get $halo east] * $dbu), [$core xMax])}]
  set y2 [expr {min([$box yMax] + round([dict get $halo north] * $dbu), [$core yMax])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  puts [format "Macro %s at %.2f %.2f %s, pins %s" [$inst getName] $x $y $orient $pin_edge]
}

# Power grid

# Connect the supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Place the TopMetal1 straps over the transpose banks
# Standing on end, a bank has its Metal4 supply bars running east to west, in a VDD! part, a
# VDDARRAY! part and VSS! throughout. Only the TopMetal1 straps of the core cross them, so the
# largest pitch and the offset are chosen, on the TopMetal1 tracks, at which every part of each
# bank lies under a strap of its net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [[$block getCoreArea] xMin]
set strap_width 3.28
set half_width [expr {round($strap_width * $dbu / 2)}]
set track [expr {round(2.28 * $dbu)}]
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    continue
  }
  foreach {pin net} {VDD! power VDDARRAY! power VSS! ground} {
    set box [[$inst findITerm $pin] getBBox]
    lappend parts [list $net [$box xMin] [$box xMax]]
  }
}
set strap_pitch ""
foreach tracks {20 18 16 14} {
  set pitch [expr {$tracks * $track}]
  for {set offset 0} {$offset < $pitch && $strap_pitch eq ""} {incr offset $track} {
    set fits 1
    foreach part $parts {
      lassign $part net low high
      set first [expr {$core_x + $offset + ($net eq "power" ? $pitch / 2 : 0)}]
      set centre [expr {$first + int(ceil(double($low + $half_width - $first) / $pitch)) * $pitch}]
      if {$centre + $half_width > $high} {
        set fits 0
        break
      }
    }
    if {$fits} {
      set strap_pitch [expr {double($pitch) / $dbu}]
      set strap_offset [expr {double($offset) / $dbu}]
    }
  }
  if {$strap_pitch ne ""} {
    break
  }
}
if {$strap_pitch eq ""} {
  utl::error FLW 945 "no TopMetal1 pitch puts a strap over every supply part of the transpose banks"
}
puts [format "Grid: TopMetal1 straps %.2f um wide at a pitch of %.2f um, offset %.2f um" $strap_width $strap_pitch $strap_offset]

# Core grid
# Metal1 rails join the TopMetal1 straps, which carry the supply pins of the block. Metal1 and
# Metal5 both run east to west here, so Metal5 straps over the rows would meet no rail.
# TopMetal2 belongs to the chip grid and stays empty.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Calibration SRAMs
# Their supply bars run north to south on Metal4 and meet Metal5 straps that cross them.
define_pdn_grid -name calibration -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid calibration -layer Metal5 -width 2.2 -pitch 22.68 -offset 5.0
add_pdn_connect -grid calibration -layers {Metal4 Metal5}
add_pdn_connect -grid calibration -layers {Metal5 TopMetal1}

# Transpose SRAMs, joined straight up to the TopMetal1 straps of the core
define_pdn_grid -name transpose -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -voltage_domains CORE -halo 2.0
add_pdn_connect -grid transpose -layers {Metal4 TopMetal1}

# Lane band and regions

# Fence each lane into its quarter of the lane band, lane 0 southmost. A lane takes the cells of
# its units by name, and then every unnamed cell whose neighbours are all of that lane, so that
# the read mux stays with the storage that it reads. The band is as wide as the lane cells need
# at the lane density.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set quarter [expr {[$core dy] / 4}]

# Claim the cells of the lane units by name
set lane_of [dict create]
foreach inst [$block getInsts] {
  foreach unit $::env(LANE_UNITS) {
    if {[regexp "^${unit}(\\d)\\." [$inst getName] -> lane]} {
      dict set lane_of $inst $lane
    }
  }
}

# Grow each lane over unnamed cells whose neighbours all belong to it
# Nets of more than 16 pins, such as clocks, resets and selects, join no neighbours.
set neighbours [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $lane_of $inst] || [[$inst getMaster] isBlock] || ![string match _* [$inst getName]]} {
    continue
  }
  set near {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [$net getITermCount] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend near [$other getInst]
      }
    }
  }
  dict set neighbours $inst $near
}
for {set pass 0} {$pass < 20} {incr pass} {
  set grown 0
  dict for {inst near} $neighbours {
    set lanes {}
    set free 0
    foreach other $near {
      if {[dict exists $lane_of $other]} {
        lappend lanes [dict get $lane_of $other]
      } elseif {![string match _* [$other getName]]} {
        set free 1
      }
    }
    set lanes [lsort -unique $lanes]
    if {!$free && [llength $lanes] == 1} {
      dict set lane_of $inst [lindex $lanes 0]
      dict unset neighbours $inst
      incr grown
    }
  }
  if {$grown == 0} {
    break
  }
}

# Stop if a lane has no cells of its own
foreach lane {0 1 2 3} {
  if {[lsearch -exact [dict values $lane_of] $lane] < 0} {
    utl::error FLW 915 "lane $lane has no cells named after $::env(LANE_UNITS)"
  }
}

# Size the band from the area of the lane cells
set lane_area 0.0
dict for {inst lane} $lane_of {
  set master [$inst getMaster]
  set lane_area [expr {$lane_area + double([$master getWidth]) * [$master getHeight]}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set band_width [expr {int(ceil($lane_area / [$core dy] / $::env(LANE_DENSITY) / $site_width)) * $site_width}]
set ::lane_band_width [expr {double($band_width) / $dbu}]
puts [format "Regions: lane cells %.0f um2, lane band %.2f um wide at a density of %.2f" \
  [expr {$lane_area / $dbu / $dbu}] $::lane_band_width $::env(LANE_DENSITY)]

# Make the fences
foreach lane {0 1 2 3} {
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType INCLUSIVE
  set y1 [expr {[$core yMin] + $lane * $quarter}]
  odb::dbBox_create $region [$core xMin] $y1 [expr {[$core xMin] + $band_width}] [expr {$y1 + $quarter}]
  set count($lane) 0
}
dict for {inst lane} $lane_of {
  [$block findRegion lane$lane] addInst $inst
  incr count($lane)
}
puts "Regions: lanes hold $count(0), $count(1), $count(2) and $count(3) cells"

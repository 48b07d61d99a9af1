# Lane band and regions

# Fence each lane into its quarter of the lane band, lane 0 southmost. A lane takes the cells of
# its units by name, and then the unnamed cells that only it reaches, so that the read mux
# stays with the storage that it reads. The band is as wide as the lane cells need at the
# lane density.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set quarter [expr {[$core dy] / 4}]

# Label the named cells, by lane for the lane units and as core for the rest
set label [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match _* [$inst getName]]} {
    continue
  }
  dict set label $inst core
  foreach unit $::env(LANE_UNITS) {
    if {[regexp "^${unit}(\\d)\\." [$inst getName] -> lane]} {
      dict set label $inst $lane
    }
  }
}

# Grow the labels over the unnamed cells, one ring of neighbours a pass
# A cell takes a label only when all its labelled neighbours agree, so a cell between two
# lanes, or between a lane and the core, stays free. Nets of more than 16 pins, such as
# clocks, resets and selects, join no neighbours.
set neighbours [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $label $inst] || [[$inst getMaster] isBlock]} {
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
for {set pass 0} {$pass < 40} {incr pass} {
  set taken {}
  dict for {inst near} $neighbours {
    set labels [lsort -unique [lmap other $near {expr {[dict exists $label $other] ? [dict get $label $other] : [continue]}}]]
    if {[llength $labels] == 1} {
      lappend taken $inst [lindex $labels 0]
    }
  }
  if {$taken eq {}} {
    break
  }
  foreach {inst name} $taken {
    dict set label $inst $name
    dict unset neighbours $inst
  }
}
set lane_of [dict filter $label value {[0-3]}]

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

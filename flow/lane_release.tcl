# Lane release

# Remove the lane fences and let the placement settle
# The fences set the lanes in order in their quarters of the band. Kept to the end, they
# leave the read muxes and the logic around them twice the wire length, so the placement
# goes on without them from where the fenced run left the cells.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}
set options [list -incremental -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options

source [file join [file dirname [info script]] scan_stitch.tcl]

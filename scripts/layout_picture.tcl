# Layout picture

# Read the views and the placed design
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $srams/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $srams/RM_IHPSG13_1P_64x64_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Show cells, macros and pins, without the supply straps
set options {}
foreach option {Layers/TopMetal1 Layers/TopMetal2 Layers/Metal5 Layers/Metal1} {
  lappend options -display_option [list $option false]
}
save_image -width 600 {*}$options $::env(PICTURE)
puts "Picture: $::env(PICTURE)"

# Layout picture of the routed design

# Read the views and the routed design
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $srams/$sram.lef
}
read_def $::env(ROUTED_DEF)

# Show cells, macros and the clock wires on Metal5 and TopMetal1
# Signal, supply and fill are left out, and the lower layers too, so that the trunk and the
# H-tree stand out.
set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $control false]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 TopMetal2} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
puts "Picture: $::env(PICTURE)"

# Picture of a finished level for the documents
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
if {[info exists ::env(ADDITIONAL_LEFS)] && [string match *psf_top* $::env(DESIGN_DEF)]} {
  foreach file $::env(ADDITIONAL_LEFS) {
    read_lef $file
  }
}
read_def $::env(DESIGN_DEF)

# cells, macros, pins and the TopMetal2 straps
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)

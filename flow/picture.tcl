# Picture of a placed level, about 800 pixels wide: cells, macros and the top supply straps
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $::env(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
if {[info exists ::env(PARTITION_LEF)]} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 800 {*}$hidden -display_option {Nets/Signal false} $::env(PICTURE)

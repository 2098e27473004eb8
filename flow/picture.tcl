# Picture of a placed level: cells and macros, drawn 1600 pixels wide, since the viewer
# leaves out cells under a pixel and the picture is scaled to 800 afterwards
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $::env(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
if {[info exists ::env(PARTITION_LEF)]} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

# routed pictures keep the signal layers and leave out the supply layers
set hidden {}
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
if {[info exists ::env(WIRES)]} {
  set layers {TopMetal1 TopMetal2}
}
foreach layer $layers {
  lappend hidden -display_option [list Layers/$layer false]
}
if {![info exists ::env(WIRES)]} {
  lappend hidden -display_option {Nets/Signal false}
}
save_image -width 1600 {*}$hidden $::env(PICTURE)

# Verilog netlist of a level's final DEF, for the project's own simulations
set platform_dir $::env(PLATFORM_DIR)
set kit_dir $::env(KIT_DIR)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
if {[info exists ::env(PARTITION_LEF)]} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

# fill, tap and antenna cells carry no logic
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
  $::env(NETLIST)

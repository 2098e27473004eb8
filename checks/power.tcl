# Cell power of a placed or routed level at the typical corner, on the activity of a simulated run
set platform_dir $::env(PLATFORM_DIR)
set kit_dir $::env(KIT_DIR)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
if {[info exists ::env(PARTITION_LEF)]} {
  read_lef $::env(PARTITION_LEF)
  read_liberty $::env(PARTITION_LIB)
}
read_def $::env(DEF)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set routed [info exists ::env(EXTRACTION_RULES)]
if {$routed} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
} else {
  estimate_parasitics -placement
}

# the simulated run: clocks at the rate that each clock port and clock gate output had, and the activity of
# the named drivers and inputs, which the timer propagates through the rest of the logic
source $::env(ACTIVITY)

# A routed level has its clock tree, whose slews count; before it the clock nets stay ideal.
if {$routed} {
  set_propagated_clock [all_clocks]
}
report_activity_annotation
report_power

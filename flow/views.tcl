# Views of a level for the level above and for hand-off: one corner's timing model, with the
# abstract at the slow corner, and on a routed level its parasitics
source $::env(FLOW_DIR)/settings.tcl

set corner $::env(CORNER)
read_db $::env(VIEW_INPUT)
read_libraries $corner
set ::clock_tree_built [expr {$::env(VIEW_STAGE) ne "5_place"}]
read_sdc $::env(VIEW_SDC)
source $platform_dir/setRC.tcl
source $::env(FLOW_DIR)/extraction.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# A routed level is extracted, a placed one estimated. The timer sees the extracted wires
# only once they are read back from the SPEF.
set views $::env(VIEW_DIR)
file mkdir $views
set routed [expr {$::env(VIEW_STAGE) ne "5_place"}]
if {$routed} {
  extract_corners $views/$level $corner
} else {
  estimate_parasitics -placement
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# hresetn is an hclk input, apart from its path into the clk_sys link reset synchronizer, which
# the constraints bound as asynchronous by an exception to the synchronizer's pins. A timing model
# keeps no exception that ends on inner pins and would show that path as a clk_sys check, so its
# recovery and removal arcs are cut here and the model gives hresetn its hclk arcs alone.
if {$level eq "fennel_scu"} {
  set_disable_timing -from CLK -to RESET_B [get_cells u_sys_link_reset_sync/stage_*]
}

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# Views of the placed partition for the top: abstract and one corner's timing model
source $::env(FLOW_DIR)/settings.tcl

set corner $::env(CORNER)
read_db $layout_dir/5_place.odb
read_libraries $corner
read_sdc $::env(VIEW_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set views $::env(VIEW_DIR)
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

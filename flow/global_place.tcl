# Global placement, timing-driven
source $::env(FLOW_DIR)/settings.tcl

read_db $layout_dir/3_grid.odb
source $::env(LAYOUT_PLAN)
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/macro_registers.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_wns
report_tns
report_design_area

write_db $layout_dir/4_global.odb

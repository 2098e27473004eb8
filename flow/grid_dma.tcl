# Power grid of the partition: Metal1 rails, TopMetal1 straps that are its supply pins,
# and Metal5 straps across the staging macros' Metal4 supply pins
source $::env(FLOW_DIR)/settings.tcl

read_db $layout_dir/2_scan.odb

# supply nets
add_global_connection -net VDD_SW -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -pin_pattern {^VDD!$} -power
add_global_connection -net VDD_SW -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_SW -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $tm1_pitch -offset 5.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# staging macros
define_pdn_grid -name stage -macro -cells $stage_sram -grid_over_boundary
add_pdn_stripe -grid stage -layer Metal5 -width 2.0 -pitch 40.0 -offset 5.0
add_pdn_connect -grid stage -layers {Metal4 Metal5}
add_pdn_connect -grid stage -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD_SW
check_power_grid -net VSS

write_db $layout_dir/3_grid.odb

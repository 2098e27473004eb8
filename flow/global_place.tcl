# Global placement, timing-driven
source $::env(FLOW_DIR)/settings.tcl

read_db $layout_dir/3_grid.odb
source $::env(LAYOUT_PLAN)
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/macro_registers.tcl

# The ordering table's compares and picks are the partition's densest wiring. Padding its cells
# (PLACE_PADDING gives the sites on the left and on the right) keeps its global route within the
# tracks.
if {[info exists ::env(PLACE_PADDING)] && [lindex $::env(PLACE_PADDING) 0] > 0} {
  set padded [get_cells $::env(PLACE_PADDED_CELLS)]
  set left [lindex $::env(PLACE_PADDING) 0]
  set right [lindex $::env(PLACE_PADDING) end]
  set_placement_padding -instances $padded -left $left -right $right
  puts "global place: [llength $padded] cells padded by $left and $right sites"
}
global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_wns
report_tns
report_design_area

write_db $layout_dir/4_global.odb

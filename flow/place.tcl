# Repair and detailed placement
source $::env(FLOW_DIR)/settings.tcl

read_db $::env(PLACE_INPUT)
source $::env(FLOW_DIR)/timing.tcl

# every port that switches gets a buffer of its own
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement

# Legalization moves cells that global placement left in the macros' halos, up to 190 um at the
# top (run r20), which can undo the repairs of the paths through them: where paths fail on the
# legal positions, repair them there, and legalize the cells that this adds or resizes.
estimate_parasitics -placement
if {[worst_slack -max] < 0.0} {
  repair_design
  repair_timing -setup
  detailed_placement
  check_placement
}

# results at the slow corner on placement parasitics
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_wns
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 3
if {[info exists ::env(REPORT_HOOK)]} {
  source $::env(REPORT_HOOK)
}

write_db $layout_dir/5_place.odb
write_def $layout_dir/5_place.def

# Hold repair at the fast corner, with the slow corner loaded so that setup is kept
source $::env(FLOW_DIR)/settings.tcl

read_db $::env(HOLD_INPUT)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
estimate_parasitics -placement

report_worst_slack -min
report_tns -min

# The SRAMs' hold checks at the fast corner are narrow against the skew of their clock pins
# to the address registers, and 0.1 ns is the margin that closed them on this kit. A smaller
# margin leaves nothing for the extracted wires.
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# results at both corners on placement parasitics
estimate_parasitics -placement
report_design_area
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_tns -max
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout} -digits 3

write_db $::env(HOLD_OUTPUT)

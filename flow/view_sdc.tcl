# Constraints of one mode as they apply to the routed level, with the port budgets resolved
# against its clock tree
source $::env(FLOW_DIR)/settings.tcl

read_db $::env(VIEW_INPUT)
read_libraries slow
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

file mkdir $::env(VIEW_DIR)
write_sdc -map_hpins $::env(VIEW_DIR)/${level}_$::env(SDC_MODE).sdc
if {$::env(SDC_MODE) eq "func"} {
  write_verilog $::env(VIEW_DIR)/$level.v
}

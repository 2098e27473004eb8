# Detailed route
source $::env(FLOW_DIR)/settings.tcl

read_db $layout_dir/8_groute.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

# The route starts only from a global route whose setup is nearly met: a route that misses by
# far spends its time on repair and is routed again once the paths are mended.
set record [open $layout_dir/8_groute_slack.txt]
set slack [string trim [read $record]]
close $record
set limit $::env(ROUTE_SETUP_LIMIT)
puts "detailed route: worst setup slack at global route $slack ns, limit $limit ns"
if {$slack < $limit} {
  error "detailed route: the global route misses setup by $slack ns, beyond $limit ns; read 8_groute_failing.tsv"
}

set_routing_layers -signal $signal_layers
detailed_route -output_drc $layout_dir/9_route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# Repair on the routed wires, as extracted, where the router has commands of its own for it
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

check_antennas -report_file $layout_dir/9_route_antennas.rpt

# The database is written ahead of extraction, which drops the router's patches.
write_db $layout_dir/9_route.odb

# results at the slow corner on extracted parasitics
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_design_area
report_worst_slack -max
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout} -digits 3
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 3
if {[info exists ::env(REPORT_HOOK)]} {
  source $::env(REPORT_HOOK)
}

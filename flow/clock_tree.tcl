# Clock tree and setup repair behind it
source $::env(FLOW_DIR)/settings.tcl

read_db $layout_dir/5_place.odb
source $::env(FLOW_DIR)/timing.tcl

# tree
# The kit's Liberty holds every pin to a fanout of 8, clock pins too, so no sink cluster is
# larger. The skew bound stops the builder from spending skew on data paths, since the port
# registers must stay within 2% of the period of their mean arrival. At the top the partition's
# clock pin is a sink whose insertion delay comes from its timing model, and the tree is
# balanced against it through the always-on clock gate; the top's hook (CTS_HOOK,
# flow/partition_clock.tcl) then delays the pin by what the partition's measured mean
# insertion asks for.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.13 -max_sink_slew 0.2
if {[info exists ::env(CTS_HOOK)]} {
  source $::env(CTS_HOOK)
}

# Port budgets count from the mean clock arrival at the registers, which exists only now, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew
report_clock_skew -include_internal_latency
report_wns
report_tns

# setup repair
repair_timing -setup
detailed_placement
check_placement

# results at the slow corner on placement parasitics
estimate_parasitics -placement
report_cts
report_clock_skew
report_clock_skew -include_internal_latency
report_design_area
report_worst_slack -max
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 3
if {[info exists ::env(REPORT_HOOK)]} {
  source $::env(REPORT_HOOK)
}

write_db $layout_dir/6_cts.odb

# Flat timing of both routed levels: the top's netlist with the partition's own netlist in place of its
# view, each level's extracted parasitics, one corner and one mode a session.

source $::env(FLOW_DIR)/settings.tcl

set corner $::env(CORNER)
set mode $::env(SDC_MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# cells and macros of this corner; the partition is read as a netlist, not as its Liberty view
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner_name($corner).lib
read_liberty $kit_dir/sg13g2_sram/lib/${stage_sram}_$sram_corner_name($corner).lib
read_liberty $kit_dir/sg13g2_sram/lib/${tag_sram}_$sram_corner_name($corner).lib

read_verilog $::env(DMA_NETLIST)
read_verilog $::env(SCU_NETLIST)
link_design fennel_scu

# The partition's SPEF names its own nets, so it goes in under the instance's path.
read_spef -path $partition_inst $::env(DMA_SPEF)
read_spef $::env(SCU_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# One unconnected or unannotated net would time as ideal and hide a miss.
set report $report_dir/flat_${mode}_${corner}.rpt
set summary $report_dir/flat_${mode}_${corner}.txt
report_parasitic_annotation -report_unannotated > $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# paths that cross the partition's edge, both ways
set partition_pins [get_pins $partition_inst/*]
report_checks -path_delay max -through $partition_pins -group_path_count 3 -digits 3 >> $report
report_checks -path_delay min -through $partition_pins -group_path_count 3 -digits 3 >> $report

set file [open $summary w]
puts $file "mode $mode"
puts $file "corner $corner"
puts $file "setup_wns [format %.3f [worst_slack -max]]"
puts $file "setup_tns [format %.3f [total_negative_slack -max]]"
puts $file "hold_wns [format %.3f [worst_slack -min]]"
puts $file "hold_tns [format %.3f [total_negative_slack -min]]"
close $file
puts [read [open $summary]]

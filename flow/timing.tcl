# Timing set-up: libraries, constraints, wire values, path groups

# Stages from the tree on set ::clock_tree_built before this file, so that the port budgets
# count from the tree's mean arrival, and may load the fast corner beside the slow one.
if {[info exists ::env(TIMING_CORNERS)] && [llength $::env(TIMING_CORNERS)] > 1} {
  define_corners {*}$::env(TIMING_CORNERS)
  foreach corner $::env(TIMING_CORNERS) {
    read_libraries $corner $corner
  }
} else {
  read_libraries slow
}
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
  if {$level eq "fennel_scu"} {
    source $::env(FLOW_DIR)/block_ports.tcl
  }
}
source $platform_dir/setRC.tcl
source $::env(FLOW_DIR)/extraction.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Paths out of the SRAMs get a group of their own, since the clock-to-output leaves
# them about 0.65 ns of the cycle.
set macro_names [lmap inst [concat [macro_instances $stage_sram] [macro_instances $tag_sram]] {$inst getName}]
group_path -name macro_out -from [get_cells $macro_names]
group_path -name in2reg -from [all_inputs] -to [all_registers -data_pins]
group_path -name reg2out -from [all_registers -clock_pins] -to [all_outputs]
group_path -name in2out -from [all_inputs] -to [all_outputs]

if {[info exists ::env(TIMING_HOOK)]} {
  source $::env(TIMING_HOOK)
}

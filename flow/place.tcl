# Repair and detailed placement
source $::env(FLOW_DIR)/settings.tcl

read_db $::env(PLACE_INPUT)
source $::env(FLOW_DIR)/timing.tcl

# every port that switches gets a buffer of its own
# Synthesis holds the wrappers' kit cells, and a port whose driver is held gets no buffer. The
# clamps are let go while the ports are buffered, so that each clamped output drives its port
# through a buffer, and both are held again so that no repair takes them apart.
set block [ord::get_db_block]
set clamps {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clamp_[^/]+/} [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend clamps $inst
  }
}
buffer_ports -inputs -outputs
set port_buffers 0
foreach clamp $clamps {
  $clamp setDoNotTouch 1
  set net [[$clamp findITerm X] getNet]
  foreach load [$net getITerms] {
    set buffer [$load getInst]
    if {$buffer eq $clamp} {
      continue
    }
    foreach output [$buffer getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] > 0} {
        $buffer setDoNotTouch 1
        incr port_buffers
      }
    }
  }
}
puts "place: [llength $clamps] clamps, $port_buffers of them drive their port through a buffer"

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

# Routed ECO: repair on the parasitics of sign-off's corners, then an incremental route
source $::env(FLOW_DIR)/settings.tcl

# The input is the detailed route, or another ECO's result (ECO_INPUT) with that ECO's router report
# (ECO_INPUT_DRC).
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$layout_dir/9_route.odb"}]
set eco_input_drc [expr {[info exists ::env(ECO_INPUT_DRC)] ? $::env(ECO_INPUT_DRC) : "$layout_dir/9_route_drc.rpt"}]
read_db $eco_input
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set block [ord::get_db_block]

proc report_corners {tag} {
  puts "eco $tag:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -corner slow -path_delay max -group_path_count 10 -format end
  report_checks -corner fast -path_delay min -group_path_count 10 -format end
  report_check_types -max_slew -max_capacitance -violators
}

# Each net whose cells moved, changed size or joined it; its wires are taken up after the repair.
proc net_shapes {} {
  set shapes [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# The best state so far is written out as the stage's result, since a round's reroute can lose
# more than its repair gained (r25e: -0.02 ns after round 2, -0.15 ns after round 3). States rank
# by the worse of setup and hold, then by setup's total.
proc keep_if_best {tag} {
  set ::latest $tag
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set tns [total_negative_slack -max]
  set score [list [expr {min($setup, $hold)}] $tns]
  if {[info exists ::kept] && ([lindex $score 0] < [lindex $::kept_score 0] ||
      ([lindex $score 0] == [lindex $::kept_score 0] && $tns <= [lindex $::kept_score 1]))} {
    return
  }
  write_db $::layout_dir/10_eco.odb
  write_def $::layout_dir/final.def
  write_verilog $::layout_dir/final.v
  set report $::layout_dir/10_eco_drc.rpt
  if {![file exists $report]} {
    set report $::eco_input_drc
  }
  file copy -force $report $::layout_dir/10_eco_kept_drc.rpt
  set ::kept $tag
  set ::kept_score $score
  set ::kept_slack [list $setup $hold $tns]
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

extract_corners $layout_dir/10_eco_start $::env(TIMING_CORNERS)
report_corners start
keep_if_best start

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  # Setup aims at the margin, since the router's extraction reads up to 0.06 ns faster than
  # sign-off's at the partition's worst ends (run r23).
  if {$setup >= $setup_margin && $hold >= 0 && $limits == 0} {
    break
  }
  set before [net_shapes]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
  }

  # repair on the extracted wires of both corners
  remove_fillers
  global_route -start_incremental
  if {$limits > 0} {
    repair_design
  }
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin $hold_margin

  # Only new and resized cells move: the others are locked while the rows are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # wires of changed nets are routed anew
  set after [net_shapes]
  set changed 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      incr added
    }
  }
  puts "eco round $round: $added cells added, $changed nets routed anew"
  global_route -end_incremental
  detailed_route -output_drc $layout_dir/10_eco_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

  # antennas of the new wires
  if {[check_antennas -report_file $layout_dir/10_eco_antennas.rpt] > 0} {
    repair_antennas $antenna_cell
    detailed_route -output_drc $layout_dir/10_eco_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
    check_antennas -report_file $layout_dir/10_eco_antennas.rpt
  }
  filler_placement $fill_cells
  global_connect
  check_placement

  extract_corners $layout_dir/10_eco_round$round $::env(TIMING_CORNERS)
  report_corners round$round
  keep_if_best round$round
}

# the kept state, which route_check.sh reads
lassign $kept_slack setup hold tns
set violations [llength [regexp -all -inline {violation type} [read [set file [open $layout_dir/10_eco_kept_drc.rpt]]]]]
close $file
puts [format "eco kept %s: router violations %d, setup %.4f ns, tns %.4f ns, hold %.4f ns" $kept $violations $setup $tns $hold]
report_design_area
if {$kept ne $latest} {
  puts "eco: the session ends on $latest, so its failing paths are not those of the kept state"
} elseif {[info exists ::env(REPORT_HOOK)]} {
  source $::env(REPORT_HOOK)
}

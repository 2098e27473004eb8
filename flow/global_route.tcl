# Global route, antenna repair and fill
source $::env(FLOW_DIR)/settings.tcl

read_db $layout_dir/7_hold.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set block [ord::get_db_block]

# antenna diodes at the partition's edge
# The partition's abstract has no antenna values, so the router sees neither the gates behind
# its inputs nor the drivers of its outputs. Each partition input gets a diode beside its pin,
# and each top-level gate that the partition drives gets one beside that gate, where the top's
# wire spans over 50 um. A shorter wire stays under the kit's ratio on the smallest gate, and
# a diode on each of the east strip's clamps filled the strip and drew its nets round it.
proc add_diode {net x y} {
  set name diode_[$net getName]_[incr ::diodes]
  set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::antenna_cell] [regsub -all {[^A-Za-z0-9_]} $name _]]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

if {$level eq "fennel_scu"} {
  set partition [$block findInst $partition_inst]
  set partition_box [$partition getBBox]
  set clearance [dbu [expr {$macro_halo + 2.0}]]
  set ::diodes 0
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [net_span $net] <= 50.0} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # beside the pin, pushed out of the partition and its halo across the edge that the pin
      # stands on. A pin's shape lies inside the outline, so the nearest edge decides: taken by
      # the centre alone, every west pin counted as a north one, and its diode stood up to 190 um
      # away at the north edge, too far to guard the partition's wire at the pin (r27: seven
      # nets over the ratio at the top's sign-off).
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set west [expr {$x - [$partition_box xMin]}]
      set east [expr {[$partition_box xMax] - $x}]
      set north [expr {[$partition_box yMax] - $y}]
      set nearest [tcl::mathfunc::min $west $east $north]
      if {$west == $nearest} {
        set x [expr {[$partition_box xMin] - $clearance}]
      } elseif {$east == $nearest} {
        set x [expr {[$partition_box xMax] + $clearance}]
      } else {
        set y [expr {[$partition_box yMax] + $clearance}]
      }
      add_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        if {[$load getInst] ne $partition && [$load isInputSignal]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
  puts "global route: $::diodes diodes at the partition's pins and the gates it drives"
  global_connect
  detailed_placement
  check_placement
}

# global route
# Metal2 and Metal3 keep more of their room free for the detailed router than the layers
# above, where crowding costs it least. The partition overflowed at 0.65 and 0.5 on them
# (run r12), so these are the largest shares that its global route carried.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $layout_dir/8_groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_wns
report_tns

# repair on the global routes
# Wires that detour round crowded places and the macros come out longer than placement
# estimated, and their drivers are sized again before the route is made anew.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
buffer_bare_inputs
detailed_placement
check_placement
global_route -congestion_report_file $layout_dir/8_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_wns
report_tns

# antenna repair on the global routes
repair_antennas $antenna_cell -ratio_margin 20
check_antennas -report_file $layout_dir/8_groute_antennas.rpt

# fill before detailed routing
filler_placement $fill_cells
global_connect
check_placement

# results at the slow corner on global routes
estimate_parasitics -global_routing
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

# The detailed route starts only from a route whose setup is nearly met, so the worst slack is
# kept beside the database for it.
with_output_to_variable slack {report_worst_slack -max -digits 3}
set record [open $layout_dir/8_groute_slack.txt w]
puts $record [lindex $slack end]
close $record

write_db $layout_dir/8_groute.odb

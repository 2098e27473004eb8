# Scan chains stitched by location after global placement
source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_PLAN)

read_db $layout_dir/4_global.odb
set block [ord::get_db_block]

# Chains of this level: the scan_in bits that reach no cell yet, each with the scan_out
# bit of the same number, which the RTL ties low. Bits wired to the partition carry its
# own chains and are left alone.
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  if {[llength [[$bterm getNet] getITerms]] > 0} {
    continue
  }
  set tail [$block findBTerm "scan_out\[$index\]"]
  if {$tail eq "NULL"} {
    error "scan stitch: scan_in\[$index\] has no scan_out\[$index\]"
  }
  lappend chains [list $index $bterm $tail]
}
set chains [lsort -integer -index 0 $chains]
if {[llength $chains] == 0} {
  error "scan stitch: no free scan_in bit in $level"
}

# Each chain takes one column of flops, by x, so that it starts and ends at the north
# edge where its ports stand: down the west half of its column and up the east half,
# in a serpentine over bands of ten rows within each half.
set band [expr {10 * [dbu $plan(row_height)]}]

proc serpentine {flops southward} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $::band}]
    lappend keyed [list [expr {$southward ? -$row : $row}] [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 2}]
}

# A flop clocked through the test clock mux runs on hclk in the functional modes, and in shift its
# clock passes the mux, later than the mean arrival at the port registers that the scan ports are
# timed against. A chain therefore starts on a flop that clk_sys clocks directly (run r20: scan_in[2]
# into a register flop missed setup in func by 0.96 ns and hold in shift by 0.15 ns).
proc behind_clock_mux {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match *clock_mux* [$driver getName]]} {
      return 1
    }
    # through clock gates and buffers, by their clock or only input
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return 0
}

set by_x {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]

# Two ends of chains can lie over one track, or over another north pin, and the router
# refuses two pins in one place, so the tracks of the other pins are taken first.
set pin_pitch 0.48
array set taken {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [[$block getDieArea] yMax]} {
        set taken([expr {round([microns [expr {([$box xMin] + [$box xMax]) / 2}]] / $pin_pitch)}]) 1
      }
    }
  }
}

set count [llength $chains]
set total [llength $flops]
set die_top [microns [[$block getDieArea] yMax]]
set start 0
set lengths {}
for {set chain 0} {$chain < $count} {incr chain} {
  set end [expr {($chain + 1) * $total / $count}]
  set column [lrange $flops $start [expr {$end - 1}]]
  set half [expr {[llength $column] / 2}]
  set members [concat [serpentine [lrange $column 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $column $half end] 0]]
  set start $end

  # A chain starts on a flop that clk_sys clocks directly, the nearest one in the chain's order.
  if {[behind_clock_mux [lindex $members 0]]} {
    set first -1
    for {set i 1} {$i < [llength $members]} {incr i} {
      if {![behind_clock_mux [lindex $members $i]]} {
        set first $i
        break
      }
    }
    if {$first < 0} {
      error "scan stitch: chain $chain has no flop clocked directly by clk_sys"
    }
    set members [linsert [lreplace $members $first $first] 0 [lindex $members $first]]
  }

  # A chain must not end on a synchronizer's first stage.
  set last [lindex $members end]
  if {[string match *stage_1* [$last getName]]} {
    set members [lreplace $members end-1 end $last [lindex $members end-1]]
  }

  lassign [lindex $chains $chain] index head tail
  set previous [$head getNet]
  foreach flop $members {
    set scan_in [$flop findITerm SCD]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # the last Q takes over scan_out from its tie cell
  set tied [$tail getNet]
  set tie [tie_driver $tied]
  $tail disconnect
  $tail connect $previous
  if {$tie ne "" && [llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  } elseif {[$tied getName] eq [$tail getName]} {
    # Synthesis may share the tie with other constant outputs through the port's net. That net stays,
    # under a name of its own, because a net named after the port is joined to it again in the
    # written netlist, which then drives scan_out from the tie and the chain at once.
    $tied rename "scan_tie_$index"
  }

  # ports over the chain's two ends, each on a track of its own
  foreach {port flop} [list [$head getName] [lindex $members 0] [$tail getName] [lindex $members end]] {
    set track [expr {round([microns [lindex [$flop getLocation] 0]] / $pin_pitch)}]
    while {[info exists taken($track)]} {
      incr track 2
    }
    set taken($track) 1
    place_pin -pin_name $port -layer [lindex $pin_layers_vertical 0] \
      -location [list [expr {$track * $pin_pitch}] $die_top] -force_to_die_boundary
  }
  lappend lengths [llength $members]
}
puts "scan stitch: $total flops on $count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

write_db $layout_dir/4_stitch.odb

# Read registers at the macro pins
# Every macro data output feeds one register, and the SRAM's clock-to-output leaves
# that path little more than the register's setup. Each such register is fixed in the
# first two rows outside the macro's halo on its pin edge, under its own pin, before
# global placement spreads the rest. A register with a load enable has its hold
# multiplexer between pin and register; those cells are left to the placer, which
# puts them between the two.

proc only_load {net} {
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

# Register fed by a data output, directly or through up to three cells in a row that
# each drive nothing else. Synthesis builds a hold multiplexer from an AND-OR gate and
# an inverter, for instance.
proc read_register {net} {
  for {set depth 0} {$depth <= 3} {incr depth} {
    set load [only_load $net]
    if {$load eq ""} {
      return ""
    }
    set inst [$load getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set net ""
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set net [$output getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc rows_facing {inst} {
  set box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] in {MX R180}}]
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} {
      continue
    }
    if {$pins_up && [$row_box yMin] >= [$box yMax]} {
      lappend found [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    } elseif {!$pins_up && [$row_box yMax] <= [$box yMin]} {
      lappend found [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    }
  }
  return [lmap entry [lrange [lsort -integer -index 0 $found] 0 1] {lindex $entry 1}]
}

set site [dbu $plan(site_width)]
set fixed 0
foreach inst [concat [macro_instances $stage_sram] [macro_instances $tag_sram]] {
  set rows [rows_facing $inst]
  if {[llength $rows] != 2} {
    error "read registers: no two full rows face the pins of [$inst getName]"
  }

  # registers fed straight from a data output, by the position of their pin
  set registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set register [read_register $net]
    if {$register eq ""} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend registers [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $register]
  }

  # alternate rows by rank, each register as near its pin as its row allows
  set row_end [list 0 0]
  set rank 0
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin_x register
    set row_index [expr {$rank % 2}]
    set row [lindex $rows $row_index]
    set width [[$register getMaster] getWidth]
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + round(($pin_x - $width / 2.0 - $origin) / $site) * $site}]
    set x [expr {max($x, [lindex $row_end $row_index])}]
    if {$x + $width > [[$row getBBox] xMax]} {
      error "read registers: no room left in the row beside [$inst getName]"
    }
    $register setOrient [$row getOrient]
    $register setLocation $x [[$row getBBox] yMin]
    $register setPlacementStatus FIRM
    lset row_end $row_index [expr {$x + $width}]
    incr rank
    incr fixed
  }
}
puts "read registers: $fixed fixed at their macro pins"

# Power grid of the top: Metal1 rails, TopMetal1 and TopMetal2 straps on VDD and VSS,
# Metal5 across the tag macros, and TopMetal2 over the partition for VDD_SW and VSS
source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_PLAN)

read_db $layout_dir/2_scan.odb
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
add_global_connection -net VDD_SW -inst_pattern ^$partition_inst$ -pin_pattern {^VDD_SW$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# core grid
# The TopMetal1 pairs repeat every 100 um from an offset that puts one pair inside
# the east strip, which has no other way to VDD than along its own straps.
set strip_x [expr {$plan(dma_x) + $plan(dma_width)}]
set tm1_offset [expr {fmod($strip_x + 12.0 - $plan(core_margin_x), $strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 16.0 -pitch $strap_pitch -offset $tm1_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 40.0 -pitch $strap_pitch -offset 20.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# tag macros
define_pdn_grid -name tags -macro -cells $tag_sram -grid_over_boundary
add_pdn_stripe -grid tags -layer Metal5 -width 2.0 -pitch 40.0 -offset 5.0
add_pdn_connect -grid tags -layers {Metal4 Metal5}
add_pdn_connect -grid tags -layers {Metal5 TopMetal1}

# partition, joined to its TopMetal1 pins by vias alone
define_pdn_grid -name partition -macro -instances $partition_inst -grid_over_boundary
add_pdn_stripe -grid partition -layer TopMetal2 -width 10.0 -spacing 40.0 -pitch $strap_pitch -offset 20.0 -nets {VDD_SW VSS}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# VSS over the partition joined in metal
# The partition's VSS straps lie level with those of the core grid, which end short
# of it. Each gap is bridged on TopMetal2, so the shared ground is one piece of metal.
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set partition_box [[$block findInst $partition_inst] getBBox]
set vss [$block findNet VSS]
set west_ends {}
set partition_starts {}
foreach swire [$vss getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox getTechLayer] ne $tm2 || [$sbox isVia]} {
      continue
    }
    set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    if {[$sbox xMin] >= [$partition_box xMin] && [$sbox xMax] <= [$partition_box xMax]} {
      dict set partition_starts $y [$sbox xMin]
    } elseif {[$sbox xMax] < [$partition_box xMin]} {
      if {![dict exists $west_ends $y] || [dict get $west_ends $y] < [$sbox xMax]} {
        dict set west_ends $y [$sbox xMax]
      }
    }
  }
}
set half_width [expr {[dbu 10.0] / 2}]
set bridge [odb::dbSWire_create $vss ROUTED]
set bridges 0
dict for {y start} $partition_starts {
  if {![dict exists $west_ends $y]} {
    error "grid: the partition's VSS strap at [microns $y] um has no core strap to join"
  }
  odb::dbSBox_create $bridge $tm2 [expr {[dict get $west_ends $y] - $half_width}] [expr {$y - $half_width}] \
    [expr {$start + $half_width}] [expr {$y + $half_width}] STRIPE
  incr bridges
}
puts "grid: $bridges VSS straps of the partition joined to the core grid"

# supply taps
# VDD has six taps: four over the west region and two along the north band, which
# also feeds the east strip's TopMetal1 pair. VDD_SW has four over the partition.
# Each tap has a VSS tap on the neighbouring VSS strap.
proc strap_near {net x y} {
  set best ""
  set best_distance 1e12
  set tm2 [[ord::get_db_tech] findLayer TopMetal2]
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne $tm2 || [$sbox isVia] || [$sbox xMin] > $x || [$sbox xMax] < $x} {
        continue
      }
      set distance [expr {abs(([$sbox yMin] + [$sbox yMax]) / 2 - $y)}]
      if {$distance < $best_distance} {
        set best $sbox
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "grid: no TopMetal2 strap of $net crosses x = [microns $x] um"
  }
  return $best
}

proc add_tap {net x y} {
  set block [ord::get_db_block]
  set sbox [strap_near $net $x $y]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setIoType INOUT
    $bterm setSigType [[$block findNet $net] getSigType]
  }
  set pin [odb::dbBPin_create $bterm]
  set half_length [dbu 10.0]
  set x [expr {max([$sbox xMin] + $half_length, min([$sbox xMax] - $half_length, $x))}]
  odb::dbBox_create $pin [$sbox getTechLayer] [expr {$x - $half_length}] [$sbox yMin] [expr {$x + $half_length}] [$sbox yMax]
  $pin setPlacementStatus FIRM
  return [list [microns $x] [microns [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]]
}

set west_x [expr {$plan(core_margin_x) + $plan(west_width)}]
set partition_top [expr {$plan(dma_y) + $plan(dma_height)}]
set band_y [expr {$partition_top + $plan(north_band) / 2}]
set vdd_taps [list \
  [list [expr {$west_x / 4}] [expr {$partition_top / 4}]] \
  [list [expr {3 * $west_x / 4}] [expr {$partition_top / 4}]] \
  [list [expr {$west_x / 4}] [expr {3 * $partition_top / 4}]] \
  [list [expr {3 * $west_x / 4}] [expr {3 * $partition_top / 4}]] \
  [list [expr {$plan(die_width) / 3}] $band_y] \
  [list [expr {2 * $plan(die_width) / 3}] $band_y]]
set vdd_sw_taps {}
foreach fx {0.25 0.75} {
  foreach fy {0.25 0.75} {
    lappend vdd_sw_taps [list [expr {$plan(dma_x) + $fx * $plan(dma_width)}] [expr {$plan(dma_y) + $fy * $plan(dma_height)}]]
  }
}
foreach {net taps} [list VDD $vdd_taps VDD_SW $vdd_sw_taps] {
  foreach tap $taps {
    lassign $tap x y
    set placed [add_tap $net [dbu $x] [dbu $y]]
    lassign $placed tap_x tap_y
    add_tap VSS [dbu $tap_x] [dbu [expr {$tap_y + 50.0}]]
    puts "grid: $net tap at $placed"
  }
}

foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net
}

write_db $layout_dir/3_grid.odb

# Power grid of the top: Metal1 rails and TopMetal1 straps on VDD and VSS, TopMetal2
# straps of VDD, VSS and VDD_SW across the die, Metal5 across the tag macros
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
# TopMetal1 straps alternate every 25 um, so the 60 um east strip always holds a pair.
# The first pair stands 3 um inside the west edge of the core, where the rails would
# else be fed from one end, and the offset moves on until no strap straddles an edge
# of the partition, which would leave a sliver under the minimum width.
set tm1_width 4.0
set strip_x [expr {$plan(dma_x) + $plan(dma_width)}]
set tm1_offset 3.0
set spacing [expr {$tm1_pitch / 2}]
while {1} {
  set clear 1
  foreach edge [list $plan(dma_x) $strip_x] {
    set into [expr {fmod($edge - $plan(core_margin_x) - $tm1_offset, $spacing)}]
    if {$into < $tm1_width + 1.0 || $into > $spacing - 1.0} {
      set clear 0
    }
  }
  if {$clear} {
    break
  }
  set tm1_offset [expr {$tm1_offset + $plan(site_width)}]
}
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset -nets {VDD VSS}

# TopMetal2 runs VDD, VSS and VDD_SW across the whole die. VDD reaches the east strip
# over the partition, VSS is one piece of metal over both levels, and VDD_SW lands
# only where the partition's pins are. The straps take 23 of each 100 um, the most that
# 10 um spacing leaves, since VSS and VDD_SW carry the partition's current from four
# taps. The pattern (offsets count to a strap's centre) starts so that a VDD strap and
# the VSS strap above it both cross the north band's rows, which have no other feed
# where they pass over the partition: the VDD strap ends 4 um into them and the VSS
# strap starts 14 um in and ends inside the core.
set band_rows [expr {$plan(dma_y) + $plan(dma_height) + $macro_halo}]
set tm2_width 23.0
set tm2_spacing 10.0
set tm2_offset [expr {fmod($band_rows - 7.5 - $plan(core_margin_y), $strap_pitch)}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing -pitch $strap_pitch \
  -offset $tm2_offset -nets {VDD VSS VDD_SW}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# tag macros
define_pdn_grid -name tags -macro -cells $tag_sram -grid_over_boundary
add_pdn_stripe -grid tags -layer Metal5 -width 2.0 -pitch 40.0 -offset 5.0
add_pdn_connect -grid tags -layers {Metal4 Metal5}
add_pdn_connect -grid tags -layers {Metal5 TopMetal1}

# partition, joined to its TopMetal1 pins by vias alone
define_pdn_grid -name partition -macro -instances $partition_inst -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# supply taps
# VDD has six taps, four over the west region and two along the north band, and
# VDD_SW four over the partition. Each tap has a VSS tap on the neighbouring VSS strap.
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
    add_tap VSS [dbu $tap_x] [dbu $tap_y]
    puts "grid: $net tap at $placed"
  }
}

foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net
}

write_db $layout_dir/3_grid.odb

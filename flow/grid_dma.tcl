# Power grid of the partition: Metal1 rails, TopMetal1 straps that are its supply pins,
# and Metal5 straps across the staging macros' Metal4 supply pins
source $::env(FLOW_DIR)/settings.tcl

read_db $layout_dir/2_scan.odb

# supply nets
add_global_connection -net VDD_SW -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -pin_pattern {^VDD!$} -power
add_global_connection -net VDD_SW -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_SW -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $tm1_pitch -offset 5.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# staging macros
define_pdn_grid -name stage -macro -cells $stage_sram -grid_over_boundary
add_pdn_stripe -grid stage -layer Metal5 -width 2.0 -pitch 40.0 -offset 5.0
add_pdn_connect -grid stage -layers {Metal4 Metal5}
add_pdn_connect -grid stage -layers {Metal5 TopMetal1}

pdngen

# TopMetal1 straps widened
# The straps are the partition's pins. At the top they carry its current north and south
# from the TopMetal2 straps that hold the four VDD_SW taps, so they are widened from 2.2
# to 4.4 um once the grid is built. pdngen sizes the stacks below a strap from its width,
# and widening afterwards keeps the stacks of a 2.2 um strap and the Metal5 tracks beside them.
set block [ord::get_db_block]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set grow [dbu [expr {(4.4 - 2.2) / 2}]]
foreach name {VDD_SW VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    set straps {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $tm1} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      odb::dbSBox_create $swire $tm1 [expr {$x0 - $grow}] $y0 [expr {$x1 + $grow}] $y1 STRIPE
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $tm1} {
          odb::dbBox_create $bpin $tm1 [expr {[$box xMin] - $grow}] [$box yMin] [expr {[$box xMax] + $grow}] [$box yMax]
        }
      }
    }
  }
}
check_power_grid -net VDD_SW
check_power_grid -net VSS

write_db $layout_dir/3_grid.odb

# Floorplan of the top fennel_scu
source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_PLAN)

read_lefs
read_libraries slow
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

# The wrappers' kit cells (clamps, clock gates, the test clock mux) stay as placed in
# the RTL: repair may neither resize, merge nor rebuild them.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_cell [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "floorplan: $kept wrapper cells kept as they are"

# outline
set width $plan(die_width)
set height $plan(die_height)
set margin_x $plan(core_margin_x)
set margin_y $plan(core_margin_y)
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $::env(FLOW_DIR)/tracks.tcl

# partition, against the south edge of the core, with the east strip beside it
set block [ord::get_db_block]
set partition [$block findInst $partition_inst]
if {$partition eq "NULL" || [[$partition getMaster] getName] ne $partition_cell} {
  error "floorplan: no instance $partition_inst of $partition_cell"
}
place_macro -macro_name $partition_inst -location [list $plan(dma_x) $plan(dma_y)] -orientation R0 -exact
$partition setPlacementStatus FIRM
set partition_top [expr {$plan(dma_y) + $plan(dma_height)}]

# tag macros
# One column against the west edge, core 1's ways over core 0's, each core's in three
# back-to-back pairs, tops macro_pair_gap apart, whose pin edges face the channels
# between them. The read registers and way compare sit in those channels, the hit
# logic in the middle one.
# The macros close Metal1 to Metal4, so the tag, event and snoop logic stands east of
# the column, where wires between channels run straight; the core channels' pins
# reach it across the column on Metal5 and through the channels.
set macros [macro_instances $tag_sram]
if {[llength $macros] != 12} {
  error "floorplan: expected 12 tag macros of $tag_sram, found [llength $macros]"
}
set master [[lindex $macros 0] getMaster]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]

set column_x $margin_x
set column_height [expr {$partition_top - $margin_y}]
set unit [expr {($column_height - 12 * $macro_height - 6 * $macro_pair_gap) / 12}]
if {2 * $unit < $channel_min} {
  error "floorplan: channels of [format %.1f [expr {2 * $unit}]] um between tag pairs are under $channel_min um"
}

# channel under each pair, from the south: edge, two in core 0, middle, two in core 1
set gaps [list $unit [expr {2 * $unit}] [expr {2 * $unit}] [expr {2 * $unit}] [expr {2 * $unit}] [expr {2 * $unit}]]
set y $margin_y
set index 0
foreach gap $gaps {
  set y [expr {$y + $gap}]
  set y [expr {$margin_y + round(($y - $margin_y) / $plan(row_height)) * $plan(row_height)}]
  set lower [lindex $macros $index]
  set upper [lindex $macros [expr {$index + 1}]]
  place_macro -macro_name [$lower getName] -location [list $column_x $y] -orientation R0 -exact
  place_macro -macro_name [$upper getName] -location [list $column_x [expr {$y + $macro_height + $macro_pair_gap}]] \
    -orientation MX -exact
  $lower setPlacementStatus FIRM
  $upper setPlacementStatus FIRM
  set y [expr {$y + 2 * $macro_height + $macro_pair_gap}]
  incr index 2
}

# rows: cut around the macros and the partition with their halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# no Metal1 in the tag macros' halos
# The macros draw Metal1 up to their pin edge, and the router, which sees their Metal1
# only as an obstruction, ran Metal1 wires 0.18 um from the mirrored macros' pin edges
# along the channels, under the 0.22 um that the kit asks beside lines wider than 0.3 um
# (M1.e, 7 markers on trial r32b). Their pins are on Metal2 and Metal4, and the halos hold
# no rows, so Metal1 is blocked over each halo.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set halo [dbu $macro_halo]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach strip [list [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y0] \
                      [list [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $halo}]] \
                      [list [expr {$x0 - $halo}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $halo}] $y1]] {
    lassign $strip a b c d
    odb::dbObstruction_create $block $metal1 [expr {max($a, 0)}] [expr {max($b, 0)}] $c $d
  }
}
puts "floorplan: Metal1 blocked over the halos of [llength $macros] tag macros"

# power controller
# scu_power reads the valid of every DMA port, at the east edge, and drives the clamps,
# most of them in the east strip, and the partition's clock gate and reset. It is held
# with that clock gate to the east end of the north band; in the middle of the band
# its port inputs crossed 3.6 mm.
set band_bottom [expr {$partition_top + $macro_halo}]
set region [odb::dbRegion_create $block power_controller]
odb::dbBox_create $region [dbu [expr {$plan(dma_x) + $plan(dma_width) - 400.0}]] [dbu $band_bottom] \
  [dbu [expr {$width - $margin_x}]] [dbu [expr {$height - $margin_y}]]
set held 0
foreach inst [$block getInsts] {
  if {[string match u_power/* [$inst getName]] || [string match u_dma_clock_gate/* [$inst getName]]} {
    $region addInst $inst
    incr held
  }
}
puts "floorplan: $held cells of the power controller and the partition's clock gate held to the north-east"

# pins
# DMA ports and the memory master stand level with the partition pins they feed, so
# each crosses the east strip straight through its clamp or buffer.
set east_free {}
set west_core0 {}
set west_core1 {}
set north_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(dma[0-3]_|mem_)} $name]} {
    set bterm [$block findBTerm $name]
    set partition_pin [partition_pin_y [$bterm getNet] $partition]
    if {$partition_pin eq ""} {
      lappend east_free $name
    } else {
      lassign $partition_pin y layer
      place_pin -pin_name $name -layer $layer -location [list $width $y] -force_to_die_boundary
    }
  } elseif {[string match core0_* $name]} {
    lappend west_core0 $name
  } elseif {[string match core1_* $name]} {
    lappend west_core1 $name
  } else {
    lappend north_ports $name
  }
}
set middle [expr {$height / 2}]
if {[llength $east_free] > 0} {
  set_io_pin_constraint -pin_names $east_free -region right:*
}
set_io_pin_constraint -pin_names $west_core0 -region left:0-$middle
set_io_pin_constraint -pin_names $west_core1 -region left:$middle-$height
set_io_pin_constraint -pin_names $north_ports -region top:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 20

write_db $layout_dir/1_floorplan.odb

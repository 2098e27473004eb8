# Floorplan of the partition fennel_dma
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
set width $plan(dma_width)
set height $plan(dma_height)
set margin_x $plan(core_margin_x)
set margin_y $plan(core_margin_y)
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $::env(FLOW_DIR)/tracks.tcl

# staging macros
# Two columns of two back-to-back pairs. Each pair has its lower macro upright and
# its upper one mirrored, their tops macro_pair_gap apart, so both pin edges face a logic band: an edge band under the
# lower pairs, the middle band and an edge band over the upper pairs. The ordering table
# alone takes 1.2 mm2 and spread across a middle band of a third of the height, so its
# entries' clock trees crossed the lower pairs (run r14). The edge bands now hold only
# the read registers and the logic at the macros' outer pins, and the middle band the rest.
set macros [macro_instances $stage_sram]
if {[llength $macros] != 8} {
  error "floorplan: expected 8 staging macros of $stage_sram, found [llength $macros]"
}
set master [[lindex $macros 0] getMaster]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set pair_height [expr {2 * $macro_height + $macro_pair_gap}]

set core_width [expr {$width - 2 * $margin_x}]
set core_height [expr {$height - 2 * $margin_y}]
# The macros close every vertical layer, so the wires between the bands pass the channel
# between the columns or go round the columns' outer ends. At 80 um the channel held 140%
# of what the router can fill and clock nets of the table went round the ends, 3 ns late
# (run r13), so it is six times the channel minimum.
set column_gap [expr {6 * $channel_min}]
set edge_band 150.0
set band [expr {$core_height - 2 * $pair_height - 2 * $edge_band}]
if {$band < $channel_min} {
  error "floorplan: a middle band of [format %.1f $band] um is under $channel_min um"
}

set column_x [expr {$margin_x + ($core_width - 2 * $macro_width - $column_gap) / 2}]
set columns [list $column_x [expr {$column_x + $macro_width + $column_gap}]]
set rows [list [expr {$margin_y + $edge_band}] [expr {$margin_y + $edge_band + $pair_height + $band}]]

set index 0
foreach row_y $rows {
  foreach x $columns {
    set x [expr {round($x / $plan(site_width)) * $plan(site_width)}]
    set y [expr {$margin_y + round(($row_y - $margin_y) / $plan(row_height)) * $plan(row_height)}]
    set lower [lindex $macros $index]
    set upper [lindex $macros [expr {$index + 1}]]
    place_macro -macro_name [$lower getName] -location [list $x $y] -orientation R0 -exact
    place_macro -macro_name [$upper getName] -location [list $x [expr {$y + $macro_height + $macro_pair_gap}]] \
      -orientation MX -exact
    $lower setPlacementStatus FIRM
    $upper setPlacementStatus FIRM
    incr index 2
  }
}

# rows: cut around the macros with their halo, no stub under the row limit
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# pins
# The DMA ports and the memory master face the die's east edge, the boundary with the
# tag pipeline and snoop engines faces west, settings, state, clock, reset and test north.
# The clock, reset and idle pins meet the top's power controller and the partition's
# clock gate, which stand at the east end of the north band, so they take the east
# third of the north edge.
set east_ports {}
set west_ports {}
set north_ports {}
set power_ports {clk_sys rst_n dma_idle}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(dma[0-3]_|mem_)} $name] && ![string match mem_error* $name]} {
    lappend east_ports $name
  } elseif {[regexp {^(lk_|fwd_|cl_|evchk)} $name]} {
    lappend west_ports $name
  } elseif {$name ni $power_ports} {
    lappend north_ports $name
  }
}
set_io_pin_constraint -pin_names $east_ports -region right:*
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $north_ports -region top:*
set_io_pin_constraint -pin_names $power_ports -region top:[expr {2 * $width / 3}]-$width
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 20

write_db $layout_dir/1_floorplan.odb

# Clock insertion of the partition as laid out, for the top: the arrival of the rising clk_sys edge
# at each register clock pin, measured from the partition's clock pin at one corner (CORNER) on the
# wires of that corner's timing view, in a session of its own. Written as one line,
#   clk_sys CORNER mean M earliest E latest L registers N stage STAGE
# in ns, with late (derated) arrivals as the clock check counts them. A placed partition has no
# tree yet, and its line says so: "clk_sys CORNER none stage 5_place".
source $::env(FLOW_DIR)/settings.tcl

set corner $::env(CORNER)

set out $::env(INSERTION_OUT)
file delete $out
set stage $::env(VIEW_STAGE)
if {$stage eq "5_place"} {
  set file [open $out w]
  puts $file "clk_sys $corner none stage $stage"
  close $file
  puts "insertion: the partition is placed only, so it has no clock tree to measure"
  exit
}

read_db $::env(VIEW_INPUT)
read_libraries $corner
set ::clock_tree_built 1
# the views' constraints, without the drivers: the top drives the clock pin
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source $::env(FLOW_DIR)/extraction.tcl
# the wires of the corner's view, extracted by the session that wrote its timing model
read_spef $::env(VIEW_SPEF)

proc rising_late {pin} {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk_sys \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return {}
  }
  return $late
}

set count 0
set sum 0.0
set earliest 1e9
set latest -1e9
foreach pin [all_registers -clock_pins -clock clk_sys] {
  set arrival [rising_late $pin]
  if {$arrival eq ""} {
    continue
  }
  set sum [expr {$sum + $arrival}]
  set earliest [expr {min($earliest, $arrival)}]
  set latest [expr {max($latest, $arrival)}]
  incr count
}
if {$count == 0} {
  error "insertion: clk_sys reaches no register clock pin"
}
set line [format "clk_sys %s mean %.4f earliest %.4f latest %.4f registers %d stage %s" \
  $corner [expr {$sum / $count}] $earliest $latest $count $stage]
set file [open $out w]
puts $file $line
close $file
puts "insertion: $line"

# Top, after the tree: the partition's clock pin follows the partition's own insertion.
#
# The tree builder balances the partition's clock pin by the clock tree path of its timing model,
# which is neither the mean of the partition's registers nor stable from one layout of the
# partition to the next: run r30's partition came out 0.13 ns shorter and the top's registers
# then got the clock 0.251 ns after the partition's at the slow corner. Port budgets count from
# the mean clock arrival of the registers, so that gap moved flat timing by about as much.
#
# Here the partition's mean insertion, measured on its routed layout (flow/insertion.tcl), is
# added to the arrival at its clock pin, and buffers go in ahead of the pin until the
# partition's registers get the clock when the top's do, on average, at the slow corner, where
# setup binds. The tree can only be delayed here: a partition that already comes late is
# reported and left. The buffers are of the tree's own family and kept from later repair.

set insertion_file $::env(PARTITION_INSERTION)
if {![file exists $insertion_file]} {
  error "partition clock: no insertion figure $insertion_file"
}
set figure [split [string trim [read [set channel [open $insertion_file]]]]]
close $channel
if {[lindex $figure 2] eq "none"} {
  puts "partition clock: the partition is placed only ([join $figure]), so its pin stays where the tree put it"
  return
}
if {[lindex $figure 0] ne "clk_sys" || [lindex $figure 1] ne "slow" || [lindex $figure 2] ne "mean"
    || ![string is double -strict [lindex $figure 3]]} {
  error "partition clock: can't read the insertion figure in $insertion_file: [join $figure]"
}
set partition_mean [lindex $figure 3]

set partition_pin [get_pins $partition_inst/clk_sys]
set delay_cell sg13g2_buf_4
set trim_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set max_delay_cells 12

proc partition_clock_late {pin} {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk_sys \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return {}
  }
  return $late
}

# mean late arrival at the top's own register clock pins, and at the partition's clock pin
proc partition_clock_gap {} {
  estimate_parasitics -placement
  set count 0
  set sum 0.0
  foreach pin [all_registers -clock_pins -clock clk_sys] {
    if {[get_full_name $pin] eq "$::partition_inst/clk_sys"} {
      continue
    }
    set arrival [partition_clock_late $pin]
    if {$arrival eq ""} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "partition clock: clk_sys reaches no register of the top"
  }
  set top [expr {$sum / $count}]
  set pin [partition_clock_late $::partition_pin]
  if {$pin eq ""} {
    error "partition clock: clk_sys does not reach $::partition_inst/clk_sys"
  }
  set gap [expr {$top - $pin - $::partition_mean}]
  puts [format "partition clock: top registers at %.4f ns, partition pin at %.4f + mean insertion %.4f ns, gap %+.4f ns" \
    $top $pin $::partition_mean $gap]
  return $gap
}

set gap [partition_clock_gap]
set added {}
set step 0.0
while {$gap > $step / 2.0 && $gap > 0.01} {
  if {[llength $added] >= $max_delay_cells} {
    error "partition clock: $max_delay_cells buffers leave a gap of $gap ns"
  }
  set name partition_clock_delay_[llength $added]
  set inst [insert_buffer -buffer_cell $delay_cell -load_pins [list $partition_pin] -buffer_name $name \
    -net_name ${name}_net]
  lappend added $inst
  set before $gap
  set gap [partition_clock_gap]
  set step [expr {$before - $gap}]
  if {$step <= 0.0} {
    error "partition clock: a buffer ahead of the pin did not delay it"
  }
}
if {![llength $added]} {
  if {$gap < 0} {
    puts [format "partition clock: the partition's registers come %.4f ns after the top's; nothing added" [expr {-$gap}]]
  }
  return
}

# The last buffer, which drives the pin, takes the size that leaves the smallest gap.
set last [lindex $added end]
set best_cell $delay_cell
set best_gap $gap
foreach cell $trim_cells {
  if {$cell eq $delay_cell} {
    continue
  }
  replace_cell $last $cell
  set trial [partition_clock_gap]
  if {abs($trial) < abs($best_gap)} {
    set best_cell $cell
    set best_gap $trial
  }
}
replace_cell $last $best_cell
detailed_placement
set gap [partition_clock_gap]
foreach inst $added {
  set_dont_touch $inst
}
puts [format "partition clock: %d buffers ahead of %s/clk_sys, the last %s; gap %+.4f ns at the slow corner" \
  [llength $added] $partition_inst $best_cell $gap]

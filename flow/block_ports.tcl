# Top, from the tree on: hold at the clk_sys outputs counts from the partition's registers.
#
# The constraints time the ports from the register nearest the mean clock arrival. At the top alone
# that is one of the top's registers, often on the output's own branch of the tree, so the clock
# path that the two share earns the check a credit. Flat, the partition's 31,592 registers make the
# mean, and the register nearest it is the partition's: it shares only the tree's root with the top's
# outputs, and at the fast corner the partition's registers get the clock about 0.1 ns after the
# top's once the slow corner is balanced (flow/partition_clock.tcl), since the two trees scale apart
# between the corners. Trial r31a met the top's own hold and missed flat hold by 0.109 ns
# on 99 outputs for that reason.
#
# So the flow gives the clk_sys outputs their minimum delay from the partition's clock pin plus the
# partition's mean insertion at the fast corner, measured on its routed layout (flow/insertion.tcl).
# Every such output has a minimum delay of 0.0 in the constraints, so the late reference becomes
# -insertion from the pin. The value serves both loaded corners; at the slow one it sets the
# reference before the partition's registers, which leaves those outputs more than 0.5 ns of hold.
# Setup keeps the constraints' reference, which the balanced slow corner already matches. Sign-off
# and the views read the constraints alone. In dma_off the partition's clock stops, and nothing
# changes.

set block_ports_file $::env(PARTITION_DIR)/${partition_cell}_insertion_fast.txt
if {![file exists $block_ports_file]} {
  error "block ports: no insertion figure $block_ports_file"
}
set block_ports_figure [split [string trim [read [set block_ports_channel [open $block_ports_file]]]]]
close $block_ports_channel
if {[lindex $block_ports_figure 2] eq "none"} {
  puts "block ports: the partition is placed only ([join $block_ports_figure]); output hold keeps the constraints' reference"
} elseif {[lindex $block_ports_figure 0] ne "clk_sys" || [lindex $block_ports_figure 1] ne "fast"
    || [lindex $block_ports_figure 2] ne "mean" || ![string is double -strict [lindex $block_ports_figure 3]]} {
  error "block ports: can't read the insertion figure in $block_ports_file: [join $block_ports_figure]"
} elseif {$::env(SDC_MODE) in {func shift}} {
  # the AHB slave's outputs and the interrupt count from hclk outside shift
  set block_ports_outputs {}
  foreach port [get_ports * -filter "direction == output"] {
    set name [get_full_name $port]
    if {$::env(SDC_MODE) eq "shift" || !([string match ahb_* $name] || $name eq "irq")} {
      lappend block_ports_outputs $port
    }
  }
  set block_ports_insertion [lindex $block_ports_figure 3]
  set_output_delay -clock clk_sys -reference_pin [get_pins $partition_inst/clk_sys] -min [expr {-$block_ports_insertion}] \
    $block_ports_outputs
  puts [format "block ports: hold at %d clk_sys outputs counts from %s/clk_sys plus %.4f ns" \
    [llength $block_ports_outputs] $partition_inst $block_ports_insertion]
} else {
  puts "block ports: mode $::env(SDC_MODE) stops the partition's clock; output hold keeps the constraints' reference"
}

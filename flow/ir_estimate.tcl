# Static drop of each supply net on the placed level, from vectorless power at the
# typical corner, fed where sign-off feeds it: at the top's TopMetal2 taps, and along
# the partition's TopMetal1 pins.
source $::env(FLOW_DIR)/settings.tcl

read_db $layout_dir/5_place.odb
read_libraries typ
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set activity $::env(ACTIVITY)
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
report_power

# Before the clock tree each clock gate drives every clock pin behind it, so the power of
# a whole clock net sits in one cell and its rail. Those cells are left out here: the
# figures cover all but the clock nets until the tree is built.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    incr gates
  }
}
puts "ir estimate: $gates clock gates left out"

# The partition draws at the top what its own run reports.
if {$level eq "fennel_scu"} {
  set_pdnsim_inst_power -inst $partition_inst -power $::env(PARTITION_POWER)
}

# one source file a net, from its pin shapes on the top supply layer
set block [ord::get_db_block]
set step [dbu 20.0]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set volts [expr {[$net getSigType] eq "POWER" ? 1.2 : 0.0}]
  set sources [open $layout_dir/ir_$name.vsrc w]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set size [expr {min([$box getDX], [$box getDY])}]
      set long_x [expr {[$box getDX] > [$box getDY]}]
      set length [expr {max([$box getDX], [$box getDY])}]
      for {set along [expr {$size / 2}]} {$along <= $length - $size / 2} {incr along $step} {
        set x [expr {$long_x ? [$box xMin] + $along : ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$long_x ? ([$box yMin] + [$box yMax]) / 2 : [$box yMin] + $along}]
        puts $sources "[microns $x], [microns $y], [microns $size], $volts"
      }
    }
  }
  close $sources
  set_pdnsim_net_voltage -net $name -voltage $volts
  analyze_power_grid -net $name -vsrc $layout_dir/ir_$name.vsrc -voltage_file $layout_dir/ir_$name.csv
}

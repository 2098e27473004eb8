# Scan flops: every flop becomes its scan twin
source $::env(FLOW_DIR)/settings.tcl

read_db $layout_dir/1_floorplan.odb

# Scan enable goes to the scan_en port, which the functional modes hold at 0 by case
# analysis. Scan data loops back from the flop's own Q until the chains are stitched
# by location after global placement, so no tie cell is spent on thousands of pins.
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en in $level"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $twins $master_name]]
  set name [$inst getName]

  # replace the flop with its twin under the same name and nets
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }

  # data loop until stitching
  set q [$scan_flop findITerm Q]
  set q_net [$q getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block ${name}_scan_q]
    $q connect $q_net
  }
  [$scan_flop findITerm SCD] connect $q_net
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan swap: $swapped flops replaced by their scan twins, $left plain flops left"
if {$left > 0} {
  error "scan swap: $left flops have no scan twin"
}

write_db $layout_dir/2_scan.odb

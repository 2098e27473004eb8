# Synthesis of one level with gatesyn, run as: gatesyn tools/synth.tcl
# The Makefile passes SYN_TOP, SYN_FILES, SYN_BLACKBOX, SYN_LIBS, SYN_SDC, SYN_OUT and THREADS.

set top $::env(SYN_TOP)
set out $::env(SYN_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# Slow corner, cells first since the first library sets the units, macros last. The cells' views
# are the flow platform's, which sign-off reads too; the SRAMs come from the kit.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
foreach view $::env(SYN_LIBS) {
    read_liberty $view
}

# Without the technology LEF the wire load model of the library counts, which more than doubles
# a large IHP block.
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# Clock gates come only from the clock_gate wrapper, and scan flops from the scan swap after the
# floorplan, so neither may be inferred here.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# Every register of the RTL keeps its own cell and polarity, also constant and equal ones, so
# that the register-by-register checks against the RTL pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units and wrappers stay modules
set_keep_hierarchy -all

set blackboxes {}
foreach module $::env(SYN_BLACKBOX) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYN_FILES)
link_design

# The clamps, clock gates and clock muxes are kit cells placed by the wrappers. An always-open
# clock gate would otherwise be swept, so every placed kit cell is held.
set placed [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_*"]
if {[llength $placed]} {
    set_dont_touch $placed
}

read_sdc -read_dir /opt/signoff $::env(SYN_SDC)

synthesize -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -violators > $out/design_rules.txt

# Cell counts for sizing the design: all cells, then without buffers, and without buffers and
# ties as sign-off counts logic cells.
set counts [dict create cells 0 buffers 0 ties 0 flops 0 macros 0 blocks 0]
set area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
    }
    if {[get_property $cell is_macro]} {
        if {$name in $srams} {
            dict incr counts macros
        } else {
            dict incr counts blocks
        }
        continue
    }
    dict incr counts cells
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $name]} {
        dict incr counts ties
    } elseif {[string match sg13g2_df* $name] || [string match sg13g2_sdf* $name]} {
        dict incr counts flops
    }
}
set file [open $out/counts.txt w]
puts $file "level $top"
puts $file "cells [dict get $counts cells]"
puts $file "cells_without_buffers [expr {[dict get $counts cells] - [dict get $counts buffers]}]"
puts $file "logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]"
puts $file "buffers [dict get $counts buffers]"
puts $file "ties [dict get $counts ties]"
puts $file "flops [dict get $counts flops]"
puts $file "srams [dict get $counts macros]"
puts $file "blocks [dict get $counts blocks]"
puts $file "area_um2 [format %.0f $area]"
close $file

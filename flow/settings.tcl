# Libraries, layers and limits shared by the layout stages of both levels

set level $::env(LEVEL)
set layout_dir $::env(LAYOUT_DIR)
set kit_dir $::env(KIT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# macros
set stage_sram RM_IHPSG13_2P_256x32_c2_bm_bist
set tag_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set partition_cell fennel_dma
set partition_inst u_dma

# floorplan limits
set channel_min 40.0
set macro_halo 7.56
set row_min_width 14.0
# Back-to-back macros of a pair stand this far apart. Both kit SRAMs draw NWell and Metal4
# up to their top edge and Metal2 within 0.03 um of it, so abutted tops leave NWell notches
# under 0.62 um (NW.b) and Metal2 0.06 um apart (M2.b). 2 um clears the widest spacing
# between the layers drawn there, 1.8 um of PWell between NWells of different nets (NW.b1).
set macro_pair_gap 2.0

# power grid: pitches of the supply pairs on both levels
set tm1_pitch 50.0
set strap_pitch 100.0

# layers
set signal_layers Metal1-Metal5
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}

# corners, named as the libraries end
set corner_name(slow) slow_1p08V_125C
set corner_name(typ) typ_1p20V_25C
set corner_name(fast) fast_1p32V_m40C
set sram_corner_name(slow) slow_1p08V_125C
set sram_corner_name(typ) typ_1p20V_25C
set sram_corner_name(fast) fast_1p32V_m55C

# Extraction rules of the flow's platform, which sign-off reads too and derives its slow and
# fast corners from. The kit's own sets for the other flow read the routed partition 15 ns
# slower (run r18), so one set serves every corner here.
set extraction_rules $platform_dir/rcx_patterns.rules

# physical cells: fill without decap, which breaks M1.b, and the antenna diode
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell sg13g2_antennanp

# cells that the kit keeps out of synthesis and repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Cells come from the flow's platform, which sign-off reads too, and the SRAMs from the kit.
proc read_lefs {} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  read_lef $::kit_dir/sg13g2_sram/lef/$::stage_sram.lef
  read_lef $::kit_dir/sg13g2_sram/lef/$::tag_sram.lef
  if {$::level eq "fennel_scu"} {
    read_lef $::env(PARTITION_DIR)/$::partition_cell.lef
  }
}

# With several corners in the session, each library goes to the corner of its name.
proc read_libraries {corner {scene ""}} {
  set to [expr {$scene eq "" ? {} : [list -corner $scene]}]
  read_liberty {*}$to $::platform_dir/lib/sg13g2_stdcell_$::corner_name($corner).lib
  read_liberty {*}$to $::kit_dir/sg13g2_sram/lib/${::stage_sram}_$::sram_corner_name($corner).lib
  read_liberty {*}$to $::kit_dir/sg13g2_sram/lib/${::tag_sram}_$::sram_corner_name($corner).lib
  if {$::level eq "fennel_scu"} {
    read_liberty {*}$to $::env(PARTITION_DIR)/${::partition_cell}_$corner.lib
  }
}

proc macro_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

# Names sort by their numbers, so way 10 comes after way 9.
proc compare_names {a b} {
  return [string compare [natural_key [$a getName]] [natural_key [$b getName]]]
}

proc natural_key {name} {
  set key ""
  foreach part [regexp -all -inline {\d+|\D+} $name] {
    if {[string is digit $part]} {
      append key [format %08d $part]
    } else {
      append key $part
    }
  }
  return $key
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Height and layer of the partition pin that a top-level net reaches directly or
# through one cell (a clamp or a buffer); empty where there is none.
proc partition_pin_y {net partition} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $partition} {
      continue
    }
    foreach other [[$iterm getInst] getITerms] {
      if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
        lappend nets [$other getNet]
      }
    }
  }
  foreach candidate $nets {
    foreach iterm [$candidate getITerms] {
      if {[$iterm getInst] eq $partition} {
        set box [$iterm getBBox]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        return [list [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$layer getName]]
      }
    }
  }
  return ""
}

# Every input has a buffer of its own between it and the logic (the electrical check of sign-off).
# Repair can split an input's loads or take its buffer away, so such inputs get one again. Inputs that
# reach no cell, clock inputs and inputs with a buffer or delay cell of their own are left alone.
# At the top the outputs that the clamps drive stay without one, because 600 buffers beside the
# clamps overflowed the global route of the east strip (run r22).
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$bterm getName] in $clock_ports} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isFiller] && [$master getName] ne $::antenna_cell} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [$first getName]]} {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name port_buffer
    incr added
  }
  puts "port buffers: $added added"
  return $added
}

# Insertion delay of clk_sys and the slew at clock pins on a routed level at one corner and mode, printed as
# CLOCK lines
set platform_dir $::env(PLATFORM_DIR)
set kit_dir $::env(KIT_DIR)
set corner $::env(CORNER)
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
# sign-off's corners: the platform's nominal rules, capacitance times 1.12 slow and 0.88 fast
array set cap_scale {slow 1.12 fast 0.88}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner($corner).lib
read_liberty $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner($corner).lib
set partition [info exists ::env(PARTITION_DIR)]
if {$partition} {
  read_lef $::env(PARTITION_DIR)/fennel_dma.lef
  read_liberty $::env(PARTITION_DIR)/fennel_dma_$corner.lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# The corner's scale goes into the SPEF's capacitance unit, as in sign-off's own files, and the timer
# reads the scaled file. The kit's max and min rule sets, read here before, gave the partition a
# shorter insertion than its timing model and sign-off give it.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF).nominal
set in [open $::env(SPEF).nominal]
set out [open $::env(SPEF) w]
while {[gets $in line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    set line "*C_UNIT $cap_scale($corner) PF"
  }
  puts $out $line
}
close $in
close $out
file delete $::env(SPEF).nominal
read_spef $::env(SPEF)

# Arrival of the rising clk_sys edge at every clock pin of the level's registers and macros. At the top
# the partition's clock pin is reported on its own.
proc rising_arrival {pin} {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk_sys \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

set count 0
set earliest 1e9
set latest -1e9
set sum 0.0
foreach pin [all_registers -clock_pins -clock clk_sys] {
  if {[get_full_name $pin] eq "u_dma/clk_sys"} {
    continue
  }
  set arrival [rising_arrival $pin]
  if {$arrival eq ""} {
    # a register flop, which runs on hclk outside test mode
    continue
  }
  lassign $arrival early late
  set earliest [expr {min($earliest, $early)}]
  set latest [expr {max($latest, $late)}]
  set sum [expr {$sum + $late}]
  incr count
}
if {$count == 0} {
  error "clock tree: no clock pin of clk_sys"
}
puts [format "CLOCK corner=%s pins=%d earliest=%.4f latest=%.4f mean=%.4f" $corner $count $earliest $latest \
  [expr {$sum / $count}]]
if {$partition} {
  set arrival [rising_arrival [get_pins u_dma/clk_sys]]
  if {$arrival eq ""} {
    error "clock tree: clk_sys does not reach u_dma/clk_sys"
  }
  lassign $arrival early late
  puts [format "CLOCK corner=%s partition_pin=%.4f" $corner $late]
}

# Slew at every pin of the clock networks, where the constraints limit it on clock paths
if {[info exists ::env(SLEW_LIMIT)]} {
  set limit $::env(SLEW_LIMIT)
  set nets [get_nets [lmap net [sta::find_all_clk_nets] {$net getName}]]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [get_pins -of_objects $nets] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  puts [format "CLOCK corner=%s mode=%s slew_worst=%.4f slew_pin=%s slew_over=%d" $corner $::env(SDC_MODE) $worst \
    $worst_pin $over]
}

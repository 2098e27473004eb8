# Fennel-SCU top level, modes func, dma_off and shift

# SDC_MODE picks the mode; the flow and synthesis run func
set mode func
if {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}
if {$mode ni {func dma_off shift}} {
    error "SDC_MODE is '$mode', not func, dma_off or shift"
}

# clocks
if {$mode eq "shift"} {
    create_clock -name clk_sys -period 40.0 [get_ports clk_sys]
    set_clock_uncertainty -setup 1.2 [get_clocks clk_sys]
} else {
    create_clock -name clk_sys -period 6.6667 [get_ports clk_sys]
    create_clock -name hclk -period 20.0 [get_ports hclk]
    set_clock_uncertainty -setup 0.2 [get_clocks clk_sys]
    set_clock_uncertainty -setup 0.6 [get_clocks hclk]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode and scan enable
if {$mode eq "shift"} {
    # The boundary-scan TAP holds test_mode high in scan test, so the hclk flops run on clk_sys
    # through the clock mux, clock gates are forced on, resets are held released and clamps open.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional modes run with the TAP out of test mode and the chains in capture.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# standby: clamps closed, partition in reset, its clock stopped
if {$mode eq "dma_off"} {
    # In standby the power controller holds every clamp closed and the partition in reset. The case is
    # set on the clamps' own enable pins, since synthesis keeps clamp_on inverted in reset-low flops,
    # where a 1 on Q would have opened them.
    set_case_analysis 0 [get_pins {u_clamp_link/g_bit*/B u_clamp_scan/g_bit*/B u_clamp_dma*/g_bit*/B u_clamp_mem/g_bit*/B}]
    set_case_analysis 1 [get_pins u_clamp_idle/g_bit*/B]
    set_case_analysis 0 [get_pins u_power/partition_reset_n*/Q]

    # The controller also holds dma_clock_enable at 0 in OFF, so the partition's clock gate is closed and
    # nothing behind it is timed. Without this the mode timed the partition's logic in reset (run r22).
    set_case_analysis 0 [get_pins u_power/dma_clock_enable*/Q]
}

# drivers and loads
# Timing views are written with SDC_VIEW=1, which leaves the drivers out because the view would
# otherwise count the clock port's driver into every arc.
if {!([info exists ::env(SDC_VIEW)] && $::env(SDC_VIEW))} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set sys [at_mean_arrival clk_sys]
if {$mode eq "shift"} {
    set reg $sys
} else {
    set reg [at_mean_arrival hclk]
}

# core channels, west
set inputs [get_ports core* -filter "direction == input"]
set outputs [get_ports core* -filter "direction == output"]
set_input_delay {*}$sys -max 2.7 $inputs
set_input_delay {*}$sys -min 0.0 $inputs
set_output_delay {*}$sys -max 2.7 $outputs
set_output_delay {*}$sys -min 0.0 $outputs

# DMA ports and memory master, east
set inputs [get_ports {dma* mem_*} -filter "direction == input"]
set outputs [get_ports {dma* mem_*} -filter "direction == output"]
set_input_delay {*}$sys -max 3.3 $inputs
set_input_delay {*}$sys -min 0.0 $inputs
set_output_delay {*}$sys -max 3.3 $outputs
set_output_delay {*}$sys -min 0.0 $outputs

# AHB register slave, its reset and interrupt, north
# hresetn is released in step with hclk, as AHB-Lite requires, and drives the register flops' reset
# pins directly, so it takes the AHB budget and is checked for recovery and removal there.
set ::sta_recovery_removal_checks_enabled 1
set inputs [get_ports {ahb_* hresetn} -filter "direction == input"]
set outputs [get_ports {ahb_* irq} -filter "direction == output"]
set_input_delay {*}$reg -max 9.0 $inputs
set_input_delay {*}$reg -min 0.0 $inputs
set_output_delay {*}$reg -max 9.0 $outputs
set_output_delay {*}$reg -min 0.0 $outputs

# power switch enable, north
set_output_delay {*}$sys -max 3.3 [get_ports pwr_sw_en]
set_output_delay {*}$sys -min 0.0 [get_ports pwr_sw_en]

# scan ports, north
if {$mode eq "shift"} {
    set scan 10.0
} else {
    set scan 3.3
}
set_input_delay {*}$sys -max $scan [get_ports scan_in*]
set_input_delay {*}$sys -min 0.0 [get_ports scan_in*]
set_output_delay {*}$sys -max $scan [get_ports scan_out*]
set_output_delay {*}$sys -min 0.0 [get_ports scan_out*]

# asynchronous inputs
# pwr_good comes from the board regulator and rst_sys_n from the chip's reset controller, both
# asynchronous to our clocks, and each meets two-flop synchronizers. We bound their wires by the
# shorter period (clk_sys) and leave hold unchecked.
set_max_delay 6.6667 -ignore_clock_latency -from [get_ports {pwr_good rst_sys_n}]
set_false_path -hold -from [get_ports {pwr_good rst_sys_n}]

# hresetn into the clk_sys link reset synchronizer
if {$mode ne "shift"} {
    # hresetn also restarts the clk_sys half of the register link through u_sys_link_reset_sync. Its
    # release is asynchronous to clk_sys there and the synchronizer's first stage resolves it, so this
    # path alone is bounded as asynchronous: the 9 ns AHB input delay plus one clk_sys period, with
    # removal unchecked. Every other end of hresetn stays on hclk.
    set link_sync [get_pins u_sys_link_reset_sync/stage_*/RESET_B]
    set_max_delay 15.6667 -ignore_clock_latency -from [get_ports hresetn] -to $link_sync
    set_false_path -hold -from [get_ports hresetn] -to $link_sync
}

# hclk and clk_sys crossings
if {$mode ne "shift"} {
    # Register settings and status cross between hclk and clk_sys by request and acknowledge
    # handshakes. The toggles meet two-flop synchronizers and the held words are sampled only
    # after the synchronized request, so both directions are bounded by the shorter period
    # (clk_sys) and hold is left unchecked.
    set_max_delay 6.6667 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_sys]
    set_max_delay 6.6667 -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks hclk]
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_sys]
    set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks hclk]
}

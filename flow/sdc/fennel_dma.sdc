# Fennel-SCU DMA-side partition, modes func and shift

# SDC_MODE picks the mode; the flow and synthesis run func
set mode func
if {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}
if {$mode ni {func shift}} {
    error "SDC_MODE is '$mode', not func or shift"
}

# clocks
if {$mode eq "shift"} {
    create_clock -name clk_sys -period 40.0 [get_ports clk_sys]
    set_clock_uncertainty -setup 1.2 [get_clocks clk_sys]
} else {
    create_clock -name clk_sys -period 6.6667 [get_ports clk_sys]
    set_clock_uncertainty -setup 0.2 [get_clocks clk_sys]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode, scan enable and reset
if {$mode eq "shift"} {
    # In scan test the top holds test_mode high and forces the partition's reset released, so a
    # scan flop of the power controller can't reset the chains while they shift.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports rst_n]
} else {
    # Functional mode runs with the TAP out of test mode and the chains in capture.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# Timing views are written with SDC_VIEW=1, which leaves the drivers out because the view would
# otherwise count the clock port's driver into every arc.
if {!([info exists ::env(SDC_VIEW)] && $::env(SDC_VIEW))} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Budgets at the partition's pins, from its own mean clock arrival, at the slow corner with OCV.
# The top registers every boundary signal on the side that drives it, and clamps every output.
#
#   into u_dma from top registers       clock to output           0.389
#   (cfg_*, lk_req_ready, lk_rsp_*,     wire across the tag
#    lk_wake, fwd_*, cl_ready,           column, 1.2 mm           0.840
#    cl_done_*, evchk*_addr,            skew between the levels   0.300
#    evchk_hold, rst_n)                 top's share               1.529
#                                       input delay               3.0, which leaves
#                                       the partition 3.04 of logic before its register
#
#   The fwd_beat_* bits start at the snoop engines' response beat registers beside the core
#   pins at the die's west edge, so the wire term is their crossing of the whole tag column.
#   fwd_held* and fwd_line_select are held to the same share.
#
#   out of u_dma to top registers       clamp                     0.196
#   (lk_req_*, cl_*,                    wire                      0.840
#    dma_idle, mem_error)               setup                     0.325
#                                       skew between the levels   0.300
#                                       output delay              5.0, which leaves
#                                       the top 3.34 of logic after the clamp
#
#   lk_req_* and cl_*, whose top        output delay              4.5, which leaves
#   registers take them through the     the top 2.84 of logic
#   clamp with little or no logic
#
#   The closing registers lie in the merge path, up to 1.2 mm from their pins, and missed by
#   0.14 ns at 5.0 (run r25), while the top's paths from these pins had 1.7 ns (lk_req_valid)
#   to 2.8 ns (cl_data) to spare on r24's routes.
#
#   DMA ports and memory master         the block's budget        3.300
#   inputs                              port buffer into 20 fF    0.215
#                                       strip wire                0.053
#                                       skew between the levels   0.300
#                                       input delay               3.9
#   outputs                             the block's budget        3.300
#                                       clamp                     0.196
#                                       port buffer into 20 fF    0.215
#                                       strip wire                0.053
#                                       skew between the levels   0.300
#                                       output delay              4.1
#
#   evchk_busy, into one top register   clamp                     0.196
#   with no logic ahead of it           wire                      0.840
#                                       setup                     0.325
#                                       skew between the levels   0.300
#                                       output delay              2.5, which leaves
#                                       the partition the rest of the cycle for its
#                                       OR over the whole ordering table
#
#   scan ports                          the top's budget          3.3 (shift 10.0)
#                                       top buffers and wire      0.6, and 0.9 out with the clamp
#                                       input delay               3.9 (shift 10.6)
#                                       output delay              4.2 (shift 10.9)

#   Hold at the inputs of the DMA ports and the memory master allows for the same 0.3 ns of skew
#   between the levels (a minimum input delay of -0.3 ns), so that the partition pads them itself.
#   Their outputs keep 0.0, since a pad there took its setup from registers up to 1.5 mm from
#   their pins (-0.53 ns at mem_wdata[80] at global route, run r25d). Left to the top,
#   that delay stood in the 40 um east strip beside the clamps and port buffers and overflowed
#   its global route (run r25). Signals to and from top registers cross the tag column, whose
#   wire holds them for longer than the skew, so their hold budget stays at the mean arrival.

source /opt/signoff/sdc.tcl
set sys [at_mean_arrival clk_sys]
set level_skew 0.3

# boundary inputs from top registers
set inputs [get_ports {cfg_* lk_req_ready lk_rsp_* lk_wake fwd_* cl_ready cl_done_* evchk*_addr evchk_hold*}]
if {$mode ne "shift"} {
    lappend inputs {*}[get_ports rst_n]
}
set_input_delay {*}$sys -max 3.0 $inputs
set_input_delay {*}$sys -min 0.0 $inputs

# boundary outputs to top registers
set outputs [get_ports {lk_req_* cl_* dma_idle mem_error} -filter "direction == output"]
set_output_delay {*}$sys -max 5.0 $outputs
set_output_delay {*}$sys -min 0.0 $outputs
set_output_delay {*}$sys -max 4.5 [get_ports {lk_req_* cl_*} -filter "direction == output"]
set_output_delay {*}$sys -max 2.5 [get_ports evchk_busy*]
set_output_delay {*}$sys -min 0.0 [get_ports evchk_busy*]

# DMA ports and memory master, east
set inputs [get_ports {dma?_* mem_a* mem_w* mem_b* mem_r*} -filter "direction == input"]
set outputs [get_ports {dma?_* mem_a* mem_w* mem_b* mem_r*} -filter "direction == output"]
set_input_delay {*}$sys -max 3.9 $inputs
set_input_delay {*}$sys -min -$level_skew $inputs
set_output_delay {*}$sys -max 4.1 $outputs
set_output_delay {*}$sys -min 0.0 $outputs

# scan ports
if {$mode eq "shift"} {
    set scan_in 10.6
    set scan_out 10.9
} else {
    set scan_in 3.9
    set scan_out 4.2
}
set_input_delay {*}$sys -max $scan_in [get_ports scan_in*]
set_input_delay {*}$sys -min 0.0 [get_ports scan_in*]
set_output_delay {*}$sys -max $scan_out [get_ports scan_out*]
set_output_delay {*}$sys -min 0.0 [get_ports scan_out*]

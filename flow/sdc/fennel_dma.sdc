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

# Budgets at the partition's pins, from its own mean clock arrival. The top registers every
# boundary signal on the side that drives it (slow corner, 5% derate included):
#
#   into u_dma from top registers       clock to output           0.30
#   (cfg_*, lk_req_ready, lk_rsp_*,     wire and repeaters,
#    lk_wake, fwd_*, cl_ready,           up to 0.6 mm             0.55
#    cl_done_*, evchk*_addr, rst_n)     skew between the levels   0.20
#                                       margin                    0.15
#                                       input delay               1.20
#
#   out of u_dma to top registers       clamp (and2 or or2)       0.30
#                                       wire and repeaters        0.55
#                                       setup                     0.20
#                                       skew between the levels   0.20
#                                       logic before the register:
#     cl_*, mem_error                     snoop queue write or
#                                         status flag             0.75   output delay 2.00
#     lk_req_*, evchk_busy                tag issue select        1.25   output delay 2.50
#     dma_idle                            gate enable, with the
#                                         gate 1.0 ns ahead of
#                                         the mean arrival        1.55   output delay 2.80
#
#   DMA ports and memory master         the block's budget        3.30
#   inputs                              port buffer               0.15
#                                       strip wire to u_dma       0.10
#                                       skew between the levels   0.20
#                                       input delay               3.75
#   outputs                             the block's budget        3.30
#                                       clamp                     0.30
#                                       strip wire                0.10
#                                       port buffer into 20 fF    0.20
#                                       skew between the levels   0.20
#                                       output delay              4.10
#
#   scan ports                          the top's budget          3.30 (shift 10.0)
#                                       top buffers and wire      0.60 in, 0.90 out with the clamp
#                                       input delay               3.90 (shift 10.6)
#                                       output delay              4.20 (shift 10.9)
source /opt/signoff/sdc.tcl
set sys [at_mean_arrival clk_sys]

# boundary inputs from top registers
set inputs [get_ports {cfg_* lk_req_ready lk_rsp_* lk_wake fwd_* cl_ready cl_done_* evchk*_addr}]
if {$mode ne "shift"} {
    lappend inputs {*}[get_ports rst_n]
}
set_input_delay {*}$sys -max 1.2 $inputs
set_input_delay {*}$sys -min 0.0 $inputs

# boundary outputs to top registers
set outputs [get_ports {cl_* mem_error} -filter "direction == output"]
set_output_delay {*}$sys -max 2.0 $outputs
set_output_delay {*}$sys -min 0.0 $outputs
set outputs [get_ports {lk_req_* evchk_busy} -filter "direction == output"]
set_output_delay {*}$sys -max 2.5 $outputs
set_output_delay {*}$sys -min 0.0 $outputs
set_output_delay {*}$sys -max 2.8 [get_ports dma_idle]
set_output_delay {*}$sys -min 0.0 [get_ports dma_idle]

# DMA ports and memory master, east
set inputs [get_ports {dma?_* mem_*} -filter "direction == input"]
set outputs [get_ports {dma?_* mem_*} -filter "direction == output"]
set_input_delay {*}$sys -max 3.75 $inputs
set_input_delay {*}$sys -min 0.0 $inputs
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

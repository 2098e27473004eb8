// Cores running and the DMA side idle with both rails on, for the idle power check
module idle_tb;
  import fennel_pkg::*;
  import fennel_ref::*;
  import fennel_tb_pkg::*;

  `include "harness.svh"

  // Both cores fill, upgrade, evict, write back and store over lines of their own, and stream fills and
  // evictions of their instruction ways, while no DMA port presents anything.
  localparam int WINDOW = 4000;
  bit open_partition_clock;
  longint window_start;
  int events_before;

  initial begin
    automatic int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    // the bad input of the idle power check: the partition's clock gate held open
    open_partition_clock = $test$plusargs("open_partition_clock");
    if (open_partition_clock) force dut.u_dma_clock_gate.enable = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pwr_good = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;

    rst_sys_n = 1'b0;
    hresetn = 1'b0;
    tags_clear(0);
    #1;
    system_reset();
    mode_change(4'd0, 0, 1000000);
    repeat (12) @(posedge clk_sys);
    rst_sys_n = 1'b1;
    hresetn = 1'b1;
    open_at = cycle + 256;
    mode_changes[mode_changes.size()-1].settle = cycle + 40;
    while (cycle < open_at + 16) @(posedge clk_sys);

    for (int set = 0; set < 64; set++)
      for (int tag = 0; tag < 3; tag++)
        line_pool.push_back({19'(19'h00600 + tag * 5), 8'(set * 4)});
    for (int i = 0; i < 8; i++) begin
      u_core0.stream_lines.push_back({19'(19'h02000 + i), 8'(8'h81 + i)});
      u_core1.stream_lines.push_back({19'(19'h02100 + i), 8'(8'h81 + i)});
    end
    u_core0.fill_latency = 6;
    u_core1.fill_latency = 6;
    u_core0.writeback_latency = 6;
    u_core1.writeback_latency = 6;
    u_core0.random_activity = 1'b1;
    u_core1.random_activity = 1'b1;
    u_core0.event_stream = 1'b1;
    u_core1.event_stream = 1'b1;
    repeat (400) @(posedge clk_sys);

    window_start = cycle;
    events_before = u_core0.events_accepted + u_core1.events_accepted;
    repeat (WINDOW) @(posedge clk_sys);
    $display("FIGURE idle_start_ns %0d", longint'(real'(window_start) * CLK_PERIOD));
    $display("FIGURE idle_end_ns %0d", longint'(real'(window_start + WINDOW) * CLK_PERIOD));
    $display("idle: %0d core events in %0d cycles, no DMA request", u_core0.events_accepted + u_core1.events_accepted
      - events_before, WINDOW);

    u_core0.random_activity = 1'b0;
    u_core1.random_activity = 1'b0;
    u_core0.event_stream = 1'b0;
    u_core1.event_stream = 1'b0;
    begin
      automatic longint deadline = cycle + 4000;
      while (!(u_core0.idle() && u_core1.idle()) && cycle < deadline) @(posedge clk_sys);
    end
    u_core0.final_check();
    u_core1.final_check();
    expect_true(dut.dma_idle === 1'b1, "the DMA side is not idle");
    expect_true(open_partition_clock || dut.dma_clock_enable === 1'b0, "the partition's clock runs while it is idle");
    if (failures == 0) $display("IDLE PASS: %0d checks", checks);
    else $display("IDLE FAIL: %0d failures, first: %s", failures, first_failure);
    $finish;
  end

  // no DMA port ever presents a request
  always @(posedge clk_sys)
    if (rst_sys_n && cycle > open_at)
      expect_true(!(dma0_awvalid || dma0_arvalid || dma1_awvalid || dma1_arvalid || dma2_awvalid || dma2_arvalid
        || dma3_awvalid || dma3_arvalid), "a DMA port presents a request in the idle run");

  initial begin
    #(CLK_PERIOD * 20000);
    $display("IDLE FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule

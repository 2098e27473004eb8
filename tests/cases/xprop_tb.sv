// Four-state reset run: no control output of fennel_scu is unknown once the reset synchronizers have released
module xprop_tb;
  import fennel_pkg::*;

  logic clk_sys = 1'b0;
  logic hclk = 1'b0;
  logic rst_sys_n = 1'b0;
  logic hresetn = 1'b0;
  logic checking = 1'b0;
  int errors = 0;

  always #3.333 clk_sys = ~clk_sys;
  always #10 hclk = ~hclk;

  // inputs held idle; every output of the block is left open and read by name
  fennel_scu dut (
    .clk_sys, .rst_sys_n, .hclk, .hresetn, .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .pwr_good(1'b1),
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd2), .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .core0_snp_ready(1'b1), .core0_rsp_valid(1'b0), .core0_rsp_resp(2'd0), .core0_rsp_data(64'd0), .core0_rsp_last(1'b0),
    .core0_evt_valid(1'b0), .core0_evt_type(3'd0), .core0_evt_addr(27'd0), .core0_evt_way(3'd0),
    .core0_evt_done_valid(1'b0), .core0_evt_done_type(1'b0), .core0_evt_done_addr(27'd0),
    .core1_snp_ready(1'b1), .core1_rsp_valid(1'b0), .core1_rsp_resp(2'd0), .core1_rsp_data(64'd0), .core1_rsp_last(1'b0),
    .core1_evt_valid(1'b0), .core1_evt_type(3'd0), .core1_evt_addr(27'd0), .core1_evt_way(3'd0),
    .core1_evt_done_valid(1'b0), .core1_evt_done_type(1'b0), .core1_evt_done_addr(27'd0),
    .dma0_awvalid(1'b0), .dma0_awid(4'd0), .dma0_awaddr(32'd0), .dma0_awlen(8'd0), .dma0_awsize(3'd3), .dma0_awburst(2'd1),
    .dma0_awlock(1'b0), .dma0_wvalid(1'b0), .dma0_wdata(64'd0), .dma0_wstrb(8'd0), .dma0_wlast(1'b0), .dma0_bready(1'b1),
    .dma0_arvalid(1'b0), .dma0_arid(4'd0), .dma0_araddr(32'd0), .dma0_arlen(8'd0), .dma0_arsize(3'd3), .dma0_arburst(2'd1),
    .dma0_arlock(1'b0), .dma0_rready(1'b1),
    .dma1_awvalid(1'b0), .dma1_awid(4'd0), .dma1_awaddr(32'd0), .dma1_awlen(8'd0), .dma1_awsize(3'd3), .dma1_awburst(2'd1),
    .dma1_awlock(1'b0), .dma1_wvalid(1'b0), .dma1_wdata(64'd0), .dma1_wstrb(8'd0), .dma1_wlast(1'b0), .dma1_bready(1'b1),
    .dma1_arvalid(1'b0), .dma1_arid(4'd0), .dma1_araddr(32'd0), .dma1_arlen(8'd0), .dma1_arsize(3'd3), .dma1_arburst(2'd1),
    .dma1_arlock(1'b0), .dma1_rready(1'b1),
    .dma2_awvalid(1'b0), .dma2_awid(4'd0), .dma2_awaddr(32'd0), .dma2_awlen(8'd0), .dma2_awsize(3'd3), .dma2_awburst(2'd1),
    .dma2_awlock(1'b0), .dma2_wvalid(1'b0), .dma2_wdata(64'd0), .dma2_wstrb(8'd0), .dma2_wlast(1'b0), .dma2_bready(1'b1),
    .dma2_arvalid(1'b0), .dma2_arid(4'd0), .dma2_araddr(32'd0), .dma2_arlen(8'd0), .dma2_arsize(3'd3), .dma2_arburst(2'd1),
    .dma2_arlock(1'b0), .dma2_rready(1'b1),
    .dma3_awvalid(1'b0), .dma3_awid(4'd0), .dma3_awaddr(32'd0), .dma3_awlen(8'd0), .dma3_awsize(3'd3), .dma3_awburst(2'd1),
    .dma3_awlock(1'b0), .dma3_wvalid(1'b0), .dma3_wdata(64'd0), .dma3_wstrb(8'd0), .dma3_wlast(1'b0), .dma3_bready(1'b1),
    .dma3_arvalid(1'b0), .dma3_arid(4'd0), .dma3_araddr(32'd0), .dma3_arlen(8'd0), .dma3_arsize(3'd3), .dma3_arburst(2'd1),
    .dma3_arlock(1'b0), .dma3_rready(1'b1),
    .mem_awready(1'b1), .mem_wready(1'b1), .mem_bvalid(1'b0), .mem_bid(7'd0), .mem_bresp(2'd0), .mem_arready(1'b1),
    .mem_rvalid(1'b0), .mem_rid(7'd0), .mem_rdata(128'd0), .mem_rresp(2'd0), .mem_rlast(1'b0)
  );

  // every valid, ready and acknowledgement, irq, hreadyout, pwr_sw_en and the scan outputs
  wire [46:0] controls = {
    dut.irq, dut.pwr_sw_en, dut.ahb_hreadyout, dut.scan_out,
    dut.core0_snp_valid, dut.core0_evt_ready, dut.core0_ack_valid,
    dut.core1_snp_valid, dut.core1_evt_ready, dut.core1_ack_valid,
    dut.dma0_awready, dut.dma0_wready, dut.dma0_bvalid, dut.dma0_arready, dut.dma0_rvalid,
    dut.dma1_awready, dut.dma1_wready, dut.dma1_bvalid, dut.dma1_arready, dut.dma1_rvalid,
    dut.dma2_awready, dut.dma2_wready, dut.dma2_bvalid, dut.dma2_arready, dut.dma2_rvalid,
    dut.dma3_awready, dut.dma3_wready, dut.dma3_bvalid, dut.dma3_arready, dut.dma3_rvalid,
    dut.mem_awvalid, dut.mem_wvalid, dut.mem_arvalid, dut.mem_bready, dut.mem_rready};

  // Two-flop synchronizers release two edges after the reset inputs rise; checking starts two cycles later.
  initial begin
    repeat (12) @(posedge clk_sys);
    rst_sys_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge clk_sys);
    checking = 1'b1;
    repeat (400) @(posedge clk_sys);
    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

  always @(posedge clk_sys)
    if (checking && $isunknown(controls)) begin
      errors++;
      if (errors <= 5) $error("unknown control output at %0t: %b", $time, controls);
    end
endmodule

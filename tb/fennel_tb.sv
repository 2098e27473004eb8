// Fennel-SCU top-level testbench
module fennel_tb;
  import fennel_pkg::*;
  import fennel_ref::*;
  import fennel_tb_pkg::*;

  // clocks, resets and test
  logic clk_sys;
  logic rst_sys_n;
  logic hclk;
  logic hresetn;
  logic irq;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // power control
  logic pwr_sw_en;
  logic pwr_good;

  // register slave
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // core 0 snoop requests
  logic core0_snp_valid;
  logic core0_snp_ready;
  logic [2:0] core0_snp_type;
  logic [31:5] core0_snp_addr;
  logic [127:0] core0_snp_data;
  logic [15:0] core0_snp_strb;
  logic core0_snp_last;

  // core 0 snoop responses
  logic core0_rsp_valid;
  logic [1:0] core0_rsp_resp;
  logic [63:0] core0_rsp_data;
  logic core0_rsp_last;

  // core 0 events
  logic core0_evt_valid;
  logic core0_evt_ready;
  logic [2:0] core0_evt_type;
  logic [31:5] core0_evt_addr;
  logic [2:0] core0_evt_way;

  // core 0 completion events
  logic core0_evt_done_valid;
  logic core0_evt_done_type;
  logic [31:5] core0_evt_done_addr;

  // core 0 acknowledgements
  logic core0_ack_valid;
  logic core0_ack_cancel;

  // core 1 snoop requests
  logic core1_snp_valid;
  logic core1_snp_ready;
  logic [2:0] core1_snp_type;
  logic [31:5] core1_snp_addr;
  logic [127:0] core1_snp_data;
  logic [15:0] core1_snp_strb;
  logic core1_snp_last;

  // core 1 snoop responses
  logic core1_rsp_valid;
  logic [1:0] core1_rsp_resp;
  logic [63:0] core1_rsp_data;
  logic core1_rsp_last;

  // core 1 events
  logic core1_evt_valid;
  logic core1_evt_ready;
  logic [2:0] core1_evt_type;
  logic [31:5] core1_evt_addr;
  logic [2:0] core1_evt_way;

  // core 1 completion events
  logic core1_evt_done_valid;
  logic core1_evt_done_type;
  logic [31:5] core1_evt_done_addr;

  // core 1 acknowledgements
  logic core1_ack_valid;
  logic core1_ack_cancel;

  // dma0 write address
  logic dma0_awvalid;
  logic dma0_awready;
  logic [3:0] dma0_awid;
  logic [31:0] dma0_awaddr;
  logic [7:0] dma0_awlen;
  logic [2:0] dma0_awsize;
  logic [1:0] dma0_awburst;
  logic dma0_awlock;

  // dma0 write data
  logic dma0_wvalid;
  logic dma0_wready;
  logic [63:0] dma0_wdata;
  logic [7:0] dma0_wstrb;
  logic dma0_wlast;

  // dma0 write response
  logic dma0_bvalid;
  logic dma0_bready;
  logic [3:0] dma0_bid;
  logic [1:0] dma0_bresp;

  // dma0 read address
  logic dma0_arvalid;
  logic dma0_arready;
  logic [3:0] dma0_arid;
  logic [31:0] dma0_araddr;
  logic [7:0] dma0_arlen;
  logic [2:0] dma0_arsize;
  logic [1:0] dma0_arburst;
  logic dma0_arlock;

  // dma0 read data
  logic dma0_rvalid;
  logic dma0_rready;
  logic [3:0] dma0_rid;
  logic [63:0] dma0_rdata;
  logic [1:0] dma0_rresp;
  logic dma0_rlast;

  // dma1 write address
  logic dma1_awvalid;
  logic dma1_awready;
  logic [3:0] dma1_awid;
  logic [31:0] dma1_awaddr;
  logic [7:0] dma1_awlen;
  logic [2:0] dma1_awsize;
  logic [1:0] dma1_awburst;
  logic dma1_awlock;

  // dma1 write data
  logic dma1_wvalid;
  logic dma1_wready;
  logic [63:0] dma1_wdata;
  logic [7:0] dma1_wstrb;
  logic dma1_wlast;

  // dma1 write response
  logic dma1_bvalid;
  logic dma1_bready;
  logic [3:0] dma1_bid;
  logic [1:0] dma1_bresp;

  // dma1 read address
  logic dma1_arvalid;
  logic dma1_arready;
  logic [3:0] dma1_arid;
  logic [31:0] dma1_araddr;
  logic [7:0] dma1_arlen;
  logic [2:0] dma1_arsize;
  logic [1:0] dma1_arburst;
  logic dma1_arlock;

  // dma1 read data
  logic dma1_rvalid;
  logic dma1_rready;
  logic [3:0] dma1_rid;
  logic [63:0] dma1_rdata;
  logic [1:0] dma1_rresp;
  logic dma1_rlast;

  // dma2 write address
  logic dma2_awvalid;
  logic dma2_awready;
  logic [3:0] dma2_awid;
  logic [31:0] dma2_awaddr;
  logic [7:0] dma2_awlen;
  logic [2:0] dma2_awsize;
  logic [1:0] dma2_awburst;
  logic dma2_awlock;

  // dma2 write data
  logic dma2_wvalid;
  logic dma2_wready;
  logic [63:0] dma2_wdata;
  logic [7:0] dma2_wstrb;
  logic dma2_wlast;

  // dma2 write response
  logic dma2_bvalid;
  logic dma2_bready;
  logic [3:0] dma2_bid;
  logic [1:0] dma2_bresp;

  // dma2 read address
  logic dma2_arvalid;
  logic dma2_arready;
  logic [3:0] dma2_arid;
  logic [31:0] dma2_araddr;
  logic [7:0] dma2_arlen;
  logic [2:0] dma2_arsize;
  logic [1:0] dma2_arburst;
  logic dma2_arlock;

  // dma2 read data
  logic dma2_rvalid;
  logic dma2_rready;
  logic [3:0] dma2_rid;
  logic [63:0] dma2_rdata;
  logic [1:0] dma2_rresp;
  logic dma2_rlast;

  // dma3 write address
  logic dma3_awvalid;
  logic dma3_awready;
  logic [3:0] dma3_awid;
  logic [31:0] dma3_awaddr;
  logic [7:0] dma3_awlen;
  logic [2:0] dma3_awsize;
  logic [1:0] dma3_awburst;
  logic dma3_awlock;

  // dma3 write data
  logic dma3_wvalid;
  logic dma3_wready;
  logic [63:0] dma3_wdata;
  logic [7:0] dma3_wstrb;
  logic dma3_wlast;

  // dma3 write response
  logic dma3_bvalid;
  logic dma3_bready;
  logic [3:0] dma3_bid;
  logic [1:0] dma3_bresp;

  // dma3 read address
  logic dma3_arvalid;
  logic dma3_arready;
  logic [3:0] dma3_arid;
  logic [31:0] dma3_araddr;
  logic [7:0] dma3_arlen;
  logic [2:0] dma3_arsize;
  logic [1:0] dma3_arburst;
  logic dma3_arlock;

  // dma3 read data
  logic dma3_rvalid;
  logic dma3_rready;
  logic [3:0] dma3_rid;
  logic [63:0] dma3_rdata;
  logic [1:0] dma3_rresp;
  logic dma3_rlast;

  // memory master write address
  logic mem_awvalid;
  logic mem_awready;
  logic [6:0] mem_awid;
  logic [31:0] mem_awaddr;
  logic [7:0] mem_awlen;
  logic [2:0] mem_awsize;
  logic [1:0] mem_awburst;

  // memory master write data
  logic mem_wvalid;
  logic mem_wready;
  logic [127:0] mem_wdata;
  logic [15:0] mem_wstrb;
  logic mem_wlast;

  // memory master write response
  logic mem_bvalid;
  logic mem_bready;
  logic [6:0] mem_bid;
  logic [1:0] mem_bresp;

  // memory master read address
  logic mem_arvalid;
  logic mem_arready;
  logic [6:0] mem_arid;
  logic [31:0] mem_araddr;
  logic [7:0] mem_arlen;
  logic [2:0] mem_arsize;
  logic [1:0] mem_arburst;

  // memory master read data
  logic mem_rvalid;
  logic mem_rready;
  logic [6:0] mem_rid;
  logic [127:0] mem_rdata;
  logic [1:0] mem_rresp;
  logic mem_rlast;

  fennel_scu dut (.*);

  // ------------------------------------------------------------------
  // clocks

  real clk_period = 6.6667;
  real hclk_period = 20.0;
  real hclk_offset = 3.1;
  string test_name = "";
  int unsigned seed = 1;
  longint hclk_cycle = 0;
  bit [31:0] traced_address;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 6.6667;
    keep_going = $test$plusargs("keep_going");
    tracing_all = $test$plusargs("trace_all");
    if ($value$plusargs("trace=%h", traced_address)) begin
      tracing = 1'b1;
      traced_line = traced_address[31:5];
    end
  end

  initial begin
    clk_sys = 1'b0;
    #(clk_period / 2.0);
    forever #(clk_period / 2.0) clk_sys = ~clk_sys;
  end

  initial begin
    hclk = 1'b0;
    #(hclk_offset);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // Models use the channels at the rising edge and see the count from before it, tests act a quarter cycle
  // after the edge, and the models make their own choices at the falling edge.
  always @(posedge clk_sys) cycle <= cycle + 1;
  always @(posedge hclk) hclk_cycle++;

  // ------------------------------------------------------------------
  // neighbours

  logic channels_closed;
  logic dma_closed;
  logic dma_quiesced;
  logic dma_clamped;
  longint open_at = 0;
  longint system_released = 0;
  longint registers_released = 0;
  // long enough for the power controller to release the partition (regulator, settle and reset counts)
  localparam int POWER_ON_CYCLES = 120;
  bit powered_up = 1'b0;
  logic neighbours_rst_n;

  assign channels_closed = !rst_sys_n || !powered_up || cycle < open_at;
  assign neighbours_rst_n = rst_sys_n && powered_up;
  assign dma_closed = channels_closed || dma_clamped;

  core_model #(.CORE(0)) u_core0 (
    .clk(clk_sys), .rst_n(neighbours_rst_n), .channels_closed(channels_closed),
    .snp_valid(core0_snp_valid), .snp_ready(core0_snp_ready), .snp_type(core0_snp_type), .snp_addr(core0_snp_addr),
    .snp_data(core0_snp_data), .snp_strb(core0_snp_strb), .snp_last(core0_snp_last),
    .rsp_valid(core0_rsp_valid), .rsp_resp(core0_rsp_resp), .rsp_data(core0_rsp_data), .rsp_last(core0_rsp_last),
    .evt_valid(core0_evt_valid), .evt_ready(core0_evt_ready), .evt_type(core0_evt_type), .evt_addr(core0_evt_addr),
    .evt_way(core0_evt_way),
    .evt_done_valid(core0_evt_done_valid), .evt_done_type(core0_evt_done_type), .evt_done_addr(core0_evt_done_addr),
    .ack_valid(core0_ack_valid), .ack_cancel(core0_ack_cancel)
  );

  core_model #(.CORE(1)) u_core1 (
    .clk(clk_sys), .rst_n(neighbours_rst_n), .channels_closed(channels_closed),
    .snp_valid(core1_snp_valid), .snp_ready(core1_snp_ready), .snp_type(core1_snp_type), .snp_addr(core1_snp_addr),
    .snp_data(core1_snp_data), .snp_strb(core1_snp_strb), .snp_last(core1_snp_last),
    .rsp_valid(core1_rsp_valid), .rsp_resp(core1_rsp_resp), .rsp_data(core1_rsp_data), .rsp_last(core1_rsp_last),
    .evt_valid(core1_evt_valid), .evt_ready(core1_evt_ready), .evt_type(core1_evt_type), .evt_addr(core1_evt_addr),
    .evt_way(core1_evt_way),
    .evt_done_valid(core1_evt_done_valid), .evt_done_type(core1_evt_done_type), .evt_done_addr(core1_evt_done_addr),
    .ack_valid(core1_ack_valid), .ack_cancel(core1_ack_cancel)
  );

`define DMA_PORT(N) \
  dma_master_model #(.PORT(N)) u_port``N ( \
    .clk(clk_sys), .rst_n(neighbours_rst_n), .port_closed(dma_closed), .port_quiesced(dma_quiesced), \
    .awvalid(dma``N``_awvalid), .awready(dma``N``_awready), .awid(dma``N``_awid), .awaddr(dma``N``_awaddr), \
    .awlen(dma``N``_awlen), .awsize(dma``N``_awsize), .awburst(dma``N``_awburst), .awlock(dma``N``_awlock), \
    .wvalid(dma``N``_wvalid), .wready(dma``N``_wready), .wdata(dma``N``_wdata), .wstrb(dma``N``_wstrb), \
    .wlast(dma``N``_wlast), \
    .bvalid(dma``N``_bvalid), .bready(dma``N``_bready), .bid(dma``N``_bid), .bresp(dma``N``_bresp), \
    .arvalid(dma``N``_arvalid), .arready(dma``N``_arready), .arid(dma``N``_arid), .araddr(dma``N``_araddr), \
    .arlen(dma``N``_arlen), .arsize(dma``N``_arsize), .arburst(dma``N``_arburst), .arlock(dma``N``_arlock), \
    .rvalid(dma``N``_rvalid), .rready(dma``N``_rready), .rid(dma``N``_rid), .rdata(dma``N``_rdata), \
    .rresp(dma``N``_rresp), .rlast(dma``N``_rlast) \
  );

  `DMA_PORT(0)
  `DMA_PORT(1)
  `DMA_PORT(2)
  `DMA_PORT(3)

  memory_model u_memory (
    .clk(clk_sys), .rst_n(neighbours_rst_n), .master_off(dma_closed),
    .awvalid(mem_awvalid), .awready(mem_awready), .awid(mem_awid), .awaddr(mem_awaddr), .awlen(mem_awlen),
    .awsize(mem_awsize), .awburst(mem_awburst),
    .wvalid(mem_wvalid), .wready(mem_wready), .wdata(mem_wdata), .wstrb(mem_wstrb), .wlast(mem_wlast),
    .bvalid(mem_bvalid), .bready(mem_bready), .bid(mem_bid), .bresp(mem_bresp),
    .arvalid(mem_arvalid), .arready(mem_arready), .arid(mem_arid), .araddr(mem_araddr), .arlen(mem_arlen),
    .arsize(mem_arsize), .arburst(mem_arburst),
    .rvalid(mem_rvalid), .rready(mem_rready), .rid(mem_rid), .rdata(mem_rdata), .rresp(mem_rresp), .rlast(mem_rlast)
  );

  // ------------------------------------------------------------------
  // board: regulator, test pins, register bus

  int regulator_delay = 40;
  int regulator_count = 0;

  always @(posedge clk_sys) begin
    if (!pwr_sw_en) begin
      regulator_count <= 0;
      pwr_good <= #(1.7) 1'b0;
    end else if (regulator_count < regulator_delay) begin
      regulator_count <= regulator_count + 1;
    end else begin
      pwr_good <= #(1.7) 1'b1;
    end
  end

  initial begin
    pwr_good = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  assign ahb_hready = ahb_hreadyout;

  // ------------------------------------------------------------------
  // DMA side switched off: every output of it is clamped low

  initial begin
    dma_clamped = 1'b0;
    dma_quiesced = 1'b0;
  end

  always @(posedge clk_sys)
    if (dma_clamped && rst_sys_n)
      expect_true({
        dma0_awready, dma0_wready, dma0_bvalid, dma0_bid, dma0_bresp, dma0_arready, dma0_rvalid, dma0_rid, dma0_rdata,
        dma0_rresp, dma0_rlast,
        dma1_awready, dma1_wready, dma1_bvalid, dma1_bid, dma1_bresp, dma1_arready, dma1_rvalid, dma1_rid, dma1_rdata,
        dma1_rresp, dma1_rlast,
        dma2_awready, dma2_wready, dma2_bvalid, dma2_bid, dma2_bresp, dma2_arready, dma2_rvalid, dma2_rid, dma2_rdata,
        dma2_rresp, dma2_rlast,
        dma3_awready, dma3_wready, dma3_bvalid, dma3_bid, dma3_bresp, dma3_arready, dma3_rvalid, dma3_rid, dma3_rdata,
        dma3_rresp, dma3_rlast,
        mem_awvalid, mem_awid, mem_awaddr, mem_awlen, mem_awsize, mem_awburst,
        mem_wvalid, mem_wdata, mem_wstrb, mem_wlast, mem_bready,
        mem_arvalid, mem_arid, mem_araddr, mem_arlen, mem_arsize, mem_arburst, mem_rready
      } == '0,
        "a DMA port or memory output is not clamped low while the DMA side is off");

  // channel activity, printed by the streaming runs to show where a rate is lost
  longint ar_stalls = 0;
  longint aw_stalls = 0;
  longint snoop_beats [2] = '{0, 0};
  longint snoop_waits [2] = '{0, 0};
  longint answer_beats [2] = '{0, 0};
  longint memory_write_beats = 0;
  longint data_answers_together = 0;

  longint last_r_beat = 0;
  longint last_w_beat = 0;
  longint last_b = 0;

  always @(posedge clk_sys) begin
    if ((dma0_rvalid && dma0_rready) || (dma1_rvalid && dma1_rready) || (dma2_rvalid && dma2_rready)
        || (dma3_rvalid && dma3_rready)) last_r_beat <= cycle;
    if ((dma0_wvalid && dma0_wready) || (dma1_wvalid && dma1_wready) || (dma2_wvalid && dma2_wready)
        || (dma3_wvalid && dma3_wready)) last_w_beat <= cycle;
    if ((dma0_bvalid && dma0_bready) || (dma1_bvalid && dma1_bready) || (dma2_bvalid && dma2_bready)
        || (dma3_bvalid && dma3_bready)) last_b <= cycle;
  end

  always @(posedge clk_sys) begin
    aw_stalls <= aw_stalls + (dma0_awvalid && !dma0_awready) + (dma1_awvalid && !dma1_awready)
               + (dma2_awvalid && !dma2_awready) + (dma3_awvalid && !dma3_awready);
    snoop_beats[0] <= snoop_beats[0] + (core0_snp_valid && core0_snp_ready);
    snoop_beats[1] <= snoop_beats[1] + (core1_snp_valid && core1_snp_ready);
    snoop_waits[0] <= snoop_waits[0] + (core0_snp_valid && !core0_snp_ready);
    snoop_waits[1] <= snoop_waits[1] + (core1_snp_valid && !core1_snp_ready);
    answer_beats[0] <= answer_beats[0] + core0_rsp_valid;
    answer_beats[1] <= answer_beats[1] + core1_rsp_valid;
    memory_write_beats <= memory_write_beats + (mem_wvalid && mem_wready);
    data_answers_together <= data_answers_together
                         + (core0_rsp_valid && core0_rsp_last && core0_rsp_resp == RSP_DATA
                            && core1_rsp_valid && core1_rsp_last && core1_rsp_resp == RSP_DATA);
  end

  always @(posedge clk_sys)
    ar_stalls <= ar_stalls + (dma0_arvalid && !dma0_arready) + (dma1_arvalid && !dma1_arready)
               + (dma2_arvalid && !dma2_arready) + (dma3_arvalid && !dma3_arready);

  // Levels that hold in every cycle: HREADYOUT high and HRESP OKAY out of reset, irq low while no interrupt
  // is enabled, the DMA side's readies low while it is closed, BREADY and RREADY high while memory
  // transactions are in flight, and pwr_sw_en high unless a standby was asked for.
  bit [1:0] irq_enable_age = '0;
  bit clamps_opening = 1'b0;

  always @(posedge hclk) begin
    if (hresetn && powered_up) begin
      expect_true(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "HREADYOUT low or HRESP set outside a transfer");
      irq_enable_age <= (irq_enable_shadow != 0) ? 2'd0 : (irq_enable_age == 2'd3) ? 2'd3 : irq_enable_age + 2'd1;
      if (irq_enable_shadow == 0 && irq_enable_age == 2'd3)
        expect_true(irq === 1'b0, "irq high while no interrupt is enabled");
    end else begin
      irq_enable_age <= '0;
    end
  end

  always @(posedge clk_sys) begin
    if (channels_closed && powered_up)
      expect_true({dma0_awready, dma0_wready, dma0_arready, dma1_awready, dma1_wready, dma1_arready, dma2_awready,
                   dma2_wready, dma2_arready, dma3_awready, dma3_wready, dma3_arready} == '0,
        "a DMA port's AWREADY, WREADY or ARREADY is high while the block is in reset or clearing its tags");
    if (!dma_closed && !clamps_opening && rst_sys_n && !u_memory.idle())
      expect_true(mem_bready === 1'b1 && mem_rready === 1'b1,
        "the memory master does not hold BREADY and RREADY high while memory transactions are in flight");
    if (rst_sys_n && !channels_closed && !standby_asked && cycle > standby_quiet_since + 40)
      expect_true(pwr_sw_en === 1'b1, "pwr_sw_en low although no standby was asked for");
  end

  // ------------------------------------------------------------------
  // verdict and watchdog

  // +keep_going runs on after a mismatch, for triage; the verdict is the same
  longint watchdog = 100000;
  longint watchdog_from = 0;
  string current_test = "";
  bit finished = 1'b0;
  bit keep_going = 1'b0;

  task automatic finish_run();
    finished = 1'b1;
    if (failures == 0) begin
      $display("bench: %0d checks, %0d cycles", checks, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_failure);
    end
    $finish;
  endtask

  function automatic bit stopped();
    return failures != 0 && !keep_going;
  endfunction

  always @(posedge clk_sys) begin
    if (!finished && failures != 0 && !keep_going) finish_run();
    if (!finished && cycle > watchdog_from + watchdog) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", current_test, watchdog));
      finish_run();
    end
  end

  // ------------------------------------------------------------------
  // register access

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_POWER = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h010;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam bit [11:0] REG_PARITY_INFO = 12'h018;

  localparam int STATUS_READY = 0;
  localparam int STATUS_DMA_OFF = 1;
  localparam int STATUS_DMA_IDLE = 2;
  localparam int STATUS_PWR_GOOD = 3;
  localparam int STATUS_SYNC_BUSY = 4;

  localparam int IRQ_PARITY = 0;
  localparam int IRQ_MEM_ERROR = 1;
  localparam int IRQ_POWER_DONE = 2;

  // One process runs every transfer, so the tests only queue them. Transfers queued together go back to back, each
  // address phase beside the data phase of the one before. The bench drives the bus at falling edges and
  // samples it a quarter cycle later, away from the slave's edges. Read data phases carry random HWDATA.
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [2:0] size;
    bit [31:0] value;
    bit select;
    bit [1:0] trans;
    realtime posted;
  } ahb_request_t;

  // What the bench knows of the settings, for the checks that hold in every cycle
  bit [2:0] irq_enable_shadow = '0;
  bit standby_asked = 1'b0;
  longint standby_quiet_since = 0;

  function automatic void note_register_write(ahb_request_t request);
    if (request.address[11:2] == REG_IRQ_ENABLE[11:2] && request.address[1:0] == 2'd0)
      irq_enable_shadow = request.value[2:0];
    if (request.address[11:2] == REG_POWER[11:2] && request.address[1:0] == 2'd0) begin
      if (standby_asked && !request.value[0]) standby_quiet_since = cycle;
      standby_asked = request.value[0];
    end
  endfunction

  always @(negedge hresetn) begin
    irq_enable_shadow = '0;
    if (standby_asked) standby_quiet_since = cycle;
    standby_asked = 1'b0;
  end

  ahb_request_t ahb_requests[$];
  int ahb_issued = 0;
  int ahb_completed = 0;
  bit [31:0] ahb_results [int];
  RandomStream ahb_draw;

  initial begin
    ahb_request_t current;
    bit in_data = 1'b0;
    forever begin
      ahb_request_t next;
      bit next_data;
      next_data = 1'b0;
      if (!in_data) wait (ahb_requests.size() != 0);
      @(negedge hclk);
      if (ahb_draw == null) ahb_draw = new(30);
      if (in_data) ahb_hwdata = (current.write && current.select && current.trans[1]) ? current.value : 32'(ahb_draw.next());
      // A request posted at this very instant waits for the next edge, whichever process ran first.
      if (ahb_requests.size() != 0 && ahb_requests[0].posted < $realtime) begin
        next = ahb_requests.pop_front();
        next_data = 1'b1;
        ahb_hsel = next.select;
        ahb_haddr = next.address;
        ahb_htrans = next.trans;
        ahb_hwrite = next.write;
        ahb_hsize = next.size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      if (in_data && current.write && current.select && current.trans[1]) note_register_write(current);
      if (in_data) begin
        #(hclk_period / 4.0);
        expect_true(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, Steps::register_fault(current.write, current.address));
        ahb_results[ahb_completed + 1] = ahb_hrdata;
        if (tracing) $display("ahb [cycle %0d] %s %03h size %0d sel %0d trans %0d value %08h read %08h", cycle, current.write ? "write" : "read", current.address, current.size, current.select, current.trans, current.value, ahb_hrdata);
        ahb_completed++;
      end
      current = next;
      in_data = next_data;
    end
  end

  // ------------------------------------------------------------------
  // latency: cycles from the port's address register to the snoop request, without contention

  bit probe_armed = 1'b0;
  longint probe_start = NEVER;
  int probe_latency = -1;

  // The port register holds the request in the cycle after the AW or AR handshake, and the snoop's first
  // valid cycle is the one before the edge that first samples it high.
  always @(posedge clk_sys) begin
    if (probe_armed && probe_start == NEVER && ((dma0_arvalid && dma0_arready) || (dma0_awvalid && dma0_awready)))
      probe_start = cycle;
    if (probe_armed && probe_start != NEVER && probe_latency < 0 && (core0_snp_valid || core1_snp_valid))
      probe_latency = int'(cycle - probe_start - 1);
  end


  // address wait at port 0: edges from the first that samples ARVALID high to the one that takes the AR
  longint ar_valid_from = NEVER;
  int ar_wait = -1;
  int ar_waits[$];

  always @(posedge clk_sys) begin
    if (dma0_arvalid && ar_valid_from == NEVER) ar_valid_from = cycle;
    if (dma0_arvalid && dma0_arready) begin
      ar_wait = int'(cycle - ar_valid_from);
      ar_waits.push_back(ar_wait);
      ar_valid_from = NEVER;
    end
  end

  // lines and IDs of the memory reads, in the order the master issues them
  line_t memory_read_lines[$];
  int memory_read_ids[$];

  always @(posedge clk_sys)
    if (mem_arvalid && mem_arready) begin
      memory_read_lines.push_back(mem_araddr[31:5]);
      memory_read_ids.push_back(int'(mem_arid));
    end

  // cycle of each memory write's AW, by ID
  longint memory_write_at [int];

  always @(posedge clk_sys)
    if (mem_awvalid && mem_awready) memory_write_at[int'(mem_awid)] = cycle;

  // snoop messages taken by the cores, by line, core and kind
  int snoop_count [bit [30:0]];

  function automatic int snoops_of(line_t line, int core, bit [2:0] kind);
    bit [30:0] key = {line, 1'(core), kind};
    return snoop_count.exists(key) ? snoop_count[key] : 0;
  endfunction

  always @(posedge clk_sys) begin
    if (core0_snp_valid && core0_snp_ready && core0_snp_last)
      snoop_count[{core0_snp_addr, 1'b0, core0_snp_type}] = snoops_of(core0_snp_addr, 0, core0_snp_type) + 1;
    if (core1_snp_valid && core1_snp_ready && core1_snp_last)
      snoop_count[{core1_snp_addr, 1'b1, core1_snp_type}] = snoops_of(core1_snp_addr, 1, core1_snp_type) + 1;
  end

  class Steps;
    // Tests act a quarter cycle after the rising edge, once every model has run at the edge.
    static task tick();
      @(posedge clk_sys);
      #(clk_period / 4.0);
    endtask

    static function string register_fault(bit write, bit [11:0] address);
      return $sformatf("register %s at %03h: HREADYOUT %b HRESP %b, expected a one-cycle OKAY", write ? "write" : "read",
        address, ahb_hreadyout, ahb_hresp);
    endfunction

    // Queues a transfer and returns its ticket; transfers queued in one cycle go back to back.
    static function int ahb_post(bit write, bit [11:0] address, bit [2:0] size = 3'd2, bit [31:0] value = 32'd0,
                                 bit select = 1'b1, bit [1:0] trans = 2'b10);
      ahb_requests.push_back('{write, address, size, value, select, trans, $realtime});
      return ++ahb_issued;
    endfunction

    static task ahb_collect(int ticket, output bit [31:0] data);
      wait (ahb_completed >= ticket);
      data = ahb_results[ticket];
      ahb_results.delete(ticket);
    endtask

    static task ahb_transfer(bit write, bit [11:0] address, bit [2:0] size, bit [31:0] value, output bit [31:0] data);
      ahb_collect(ahb_post(write, address, size, value), data);
    endtask

    static task ahb_write(bit [11:0] address, bit [31:0] value, bit [2:0] size = 3'd2);
      bit [31:0] unused;
      ahb_transfer(1'b1, address, size, value, unused);
    endtask

    static task ahb_read(bit [11:0] address, output bit [31:0] data);
      ahb_transfer(1'b0, address, 3'd2, 32'd0, data);
    endtask

    static task ahb_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hffff_ffff);
      bit [31:0] data;
      ahb_read(address, data);
      expect_true((data & mask) == (expected & mask), $sformatf("register %03h reads %08h, expected %08h under %08h",
        address, data, expected, mask));
    endtask

    // A setting reaches clk_sys within 8 clk_sys cycles and 3 hclk cycles of the write.
    static function int setting_cycles();
      return 8 + int'($ceil(3.0 * hclk_period / clk_period)) + 1;
    endfunction

    static task wait_setting();
      repeat (3) @(posedge hclk);
      repeat (9) tick();
    endtask

    static task set_update_mode(bit [3:0] value);
      mode_change(value, cycle, cycle + setting_cycles() + int'($ceil(2.0 * hclk_period / clk_period)) + 2);
      ahb_write(REG_CTRL, {28'd0, value});
      wait_setting();
    endtask

    // ------------------------------------------------------------------
    // resets

    // Asserts the chosen resets at a random point of a clk_sys cycle and releases each after exactly its
    // minimum low time: rst_sys_n after 10 clk_sys and 3 hclk cycles, hresetn after 4 hclk cycles.
    static task pulse_resets(bit system, bit registers);
      int change = -1;
      #(clk_period * real'(random_below(100)) / 100.0);
      if (system) begin
        rst_sys_n = 1'b0;
        system_reset();
      end
      if (registers && !system) begin
        // alone, it starts just after an hclk edge, so that a transfer can follow in the first cycle after it
        @(posedge hclk);
        #(0.5);
      end
      if (registers) begin
        hresetn = 1'b0;
        mode_change(4'd0, cycle, cycle + 1000000);
        change = mode_changes.size() - 1;
      end
      fork
        if (system) begin
          #(((10.0 * clk_period) > (3.0 * hclk_period)) ? 10.0 * clk_period : 3.0 * hclk_period);
          rst_sys_n = 1'b1;
          system_released = cycle;
          open_at = cycle + 256;
          if (mode_changes.size() != 0 && mode_changes[mode_changes.size()-1].settle < cycle + setting_cycles() + 4)
            mode_changes[mode_changes.size()-1].settle = cycle + setting_cycles() + 4;
        end
        if (registers) begin
          #(4.0 * hclk_period);
          hresetn = 1'b1;
          registers_released = cycle;
          mode_changes[change].settle = cycle + setting_cycles() + 4;
        end
      join
    endtask

    // The tags are cleared in 256 cycles after rst_sys_n, and the block then opens its channels.
    static task wait_open();
      while (cycle < open_at + 16) tick();
    endtask

    // The block runs out of a first reset before the test's own, with the neighbours held in reset and
    // nothing checked. In two-state simulation a reset that starts low has no falling edge, so flops behind
    // a clock gate that is closed in reset would keep their random start values until the test's reset.
    static task power_on();
      rst_sys_n = 1'b0;
      hresetn = 1'b0;
      repeat (12) @(posedge clk_sys);
      repeat (4) @(posedge hclk);
      rst_sys_n = 1'b1;
      hresetn = 1'b1;
      repeat (POWER_ON_CYCLES) @(posedge clk_sys);
      #(clk_period / 4.0);
      powered_up = 1'b1;
    endtask

    static task start_block();
      power_on();
      rst_sys_n = 1'b0;
      hresetn = 1'b0;
      system_reset();
      repeat (12) tick();
      repeat (4) @(posedge hclk);
      pulse_resets(1'b1, 1'b1);
      wait_open();
      wait_setting();
    endtask

    // ------------------------------------------------------------------
    // common steps

    static function bit models_idle();
      return u_port0.idle() && u_port1.idle() && u_port2.idle() && u_port3.idle() && u_memory.idle() && u_core0.idle()
          && u_core1.idle() && open_ops() == 0;
    endfunction

    static function void stop_traffic();
      u_port0.random_traffic = 1'b0;
      u_port1.random_traffic = 1'b0;
      u_port2.random_traffic = 1'b0;
      u_port3.random_traffic = 1'b0;
      u_core0.random_activity = 1'b0;
      u_core1.random_activity = 1'b0;
      u_core0.event_stream = 1'b0;
      u_core1.event_stream = 1'b0;
    endfunction

    static task drain(int limit = 20000);
      longint deadline = cycle + limit;
      stop_traffic();
      while (!models_idle() && cycle < deadline && !stopped()) tick();
      if (!models_idle() && !stopped())
        fail($sformatf("traffic did not drain in %0d cycles (last R beat at cycle %0d, W beat %0d, B %0d): memory %0d, cores %0d %0d busy; %s; %s; %s; %s; %s",
          limit, last_r_beat, last_w_beat, last_b, !u_memory.idle(), !u_core0.idle(), !u_core1.idle(), u_port0.describe(), u_port1.describe(), u_port2.describe(),
          u_port3.describe(), first_open_op()));
      if (!models_idle() && !(u_core0.idle() && u_core1.idle()))
        $display("drain: %s; %s", u_core0.describe(), u_core1.describe());
      repeat (4) tick();
    endtask

    // Every line's value must be in memory unless a core holds it dirty, and every core copy must match.
    static task final_checks();
      drain();
      u_core0.final_check();
      u_core1.final_check();
      foreach (lines[line])
        if (!u_core0.holds_dirty(line) && !u_core1.holds_dirty(line))
          expect_true(memory_line(line) == coherent_value(line), $sformatf("%s ends in memory as %h, but its value is %h",
            line_name(line), memory_line(line), coherent_value(line)));
      expect_true(u_port0.writes_issued == u_port0.writes_answered && u_port1.writes_issued == u_port1.writes_answered
        && u_port2.writes_issued == u_port2.writes_answered && u_port3.writes_issued == u_port3.writes_answered,
        "a write burst was not answered");
      expect_true(u_port0.reads_issued == u_port0.reads_answered && u_port1.reads_issued == u_port1.reads_answered
        && u_port2.reads_issued == u_port2.reads_answered && u_port3.reads_issued == u_port3.reads_answered,
        "a read burst was not answered");
      // status on hclk may be three hclk cycles old
      repeat (4) @(posedge hclk);
      ahb_expect(REG_STATUS, 32'h0000_000d, 32'h0000_001f);
    endtask

    static function void configure_ports(int traffic, int writes, int gaps, bit early);
      u_port0.traffic_percent = traffic;
      u_port1.traffic_percent = traffic;
      u_port2.traffic_percent = traffic;
      u_port3.traffic_percent = traffic;
      u_port0.write_percent = writes;
      u_port1.write_percent = writes;
      u_port2.write_percent = writes;
      u_port3.write_percent = writes;
      u_port0.address_gap_percent = gaps;
      u_port1.address_gap_percent = gaps;
      u_port2.address_gap_percent = gaps;
      u_port3.address_gap_percent = gaps;
      u_port0.data_gap_percent = gaps;
      u_port1.data_gap_percent = gaps;
      u_port2.data_gap_percent = gaps;
      u_port3.data_gap_percent = gaps;
      u_port0.bready_percent = 100 - gaps;
      u_port1.bready_percent = 100 - gaps;
      u_port2.bready_percent = 100 - gaps;
      u_port3.bready_percent = 100 - gaps;
      u_port0.rready_percent = 100 - gaps;
      u_port1.rready_percent = 100 - gaps;
      u_port2.rready_percent = 100 - gaps;
      u_port3.rready_percent = 100 - gaps;
      u_port1.early_data = early;
      u_port3.early_data = early;
    endfunction

    static function void start_traffic();
      u_port0.random_traffic = 1'b1;
      u_port1.random_traffic = 1'b1;
      u_port2.random_traffic = 1'b1;
      u_port3.random_traffic = 1'b1;
    endfunction

    static function void configure_cores(int latency, bit random_latency, int ready, int gaps);
      u_core0.response_latency = latency;
      u_core1.response_latency = latency;
      u_core0.random_latency = random_latency;
      u_core1.random_latency = random_latency;
      u_core0.snoop_ready_percent = ready;
      u_core1.snoop_ready_percent = ready;
      u_core0.answer_gap_percent = gaps;
      u_core1.answer_gap_percent = gaps;
      u_core0.event_gap_percent = gaps;
      u_core1.event_gap_percent = gaps;
    endfunction

    // Lines that share sets, so that one line and two lines of one set meet at the ports and in the cores.
    static function void make_pool(int sets, int tags_per_set);
      line_pool.delete();
      for (int set = 0; set < sets; set++)
        for (int tag = 0; tag < tags_per_set; tag++)
          line_pool.push_back({19'(19'h00400 + tag * 3), 8'(8'h40 + set)});
    endfunction

    static function int random_ctrl();
      return random_below(16);
    endfunction


    // ------------------------------------------------------------------
    // helpers for directed cases

    static function bit core_fill(int core, line_t line, int way, bit owned);
      return (core == 0) ? u_core0.start_fill(line, way, owned) : u_core1.start_fill(line, way, owned);
    endfunction

    static function bit core_evict(int core, line_t line);
      return (core == 0) ? u_core0.start_eviction(line) : u_core1.start_eviction(line);
    endfunction

    static function bit core_upgrade(int core, line_t line);
      return (core == 0) ? u_core0.start_upgrade(line) : u_core1.start_upgrade(line);
    endfunction

    static function bit core_store(int core, line_t line);
      bit [255:0] bytes = {random64(), random64(), random64(), random64()};
      bit [31:0] mask = 32'(random64()) | 32'h0000_0101;
      return (core == 0) ? u_core0.store(line, bytes, mask) : u_core1.store(line, bytes, mask);
    endfunction

    static function int core_holds(int core);
      return (core == 0) ? u_core0.holds_received : u_core1.holds_received;
    endfunction

    static task wait_cores();
      longint deadline = cycle + 3000;
      while (!(u_core0.idle() && u_core1.idle()) && cycle < deadline) tick();
      expect_true(u_core0.idle() && u_core1.idle(), "cores did not finish their events");
    endtask

    // A line held by the core, dirty when asked.
    static task prepare_line(int core, line_t line, int way, bit owned, bit dirty);
      expect_true(core_fill(core, line, way, owned), $sformatf("could not start a fill of %s in core %0d", line_name(line), core));
      wait_cores();
      if (dirty) expect_true(core_store(core, line), $sformatf("could not store to %s in core %0d", line_name(line), core));
    endtask

    static function DmaBurst port_write(int port, line_t line, int sparse, int data_delay = 0, DmaBurst after_read = null);
      case (port)
        0: return u_port0.write({line, 5'd0}, 3, 3, 2'b01, sparse, data_delay, 0, after_read);
        1: return u_port1.write({line, 5'd0}, 3, 3, 2'b01, sparse, data_delay, 0, after_read);
        2: return u_port2.write({line, 5'd0}, 3, 3, 2'b01, sparse, data_delay, 0, after_read);
        default: return u_port3.write({line, 5'd0}, 3, 3, 2'b01, sparse, data_delay, 0, after_read);
      endcase
    endfunction

    static function DmaBurst port_read(int port, line_t line);
      case (port)
        0: return u_port0.read({line, 5'd0}, 3, 3, 2'b01);
        1: return u_port1.read({line, 5'd0}, 3, 3, 2'b01);
        2: return u_port2.read({line, 5'd0}, 3, 3, 2'b01);
        default: return u_port3.read({line, 5'd0}, 3, 3, 2'b01);
      endcase
    endfunction

    static task wait_holds(int core, int count, int limit = 400);
      longint deadline = cycle + limit;
      while (core_holds(core) < count && cycle < deadline) tick();
      expect_true(core_holds(core) >= count, $sformatf("core %0d was not held within %0d cycles", core, limit));
    endtask

    static function line_t directed_line(int group, int set, int tag = 0);
      return {19'(19'h03000 + group * 16 + tag), 8'(set)};
    endfunction

    // The table takes its shared entries 8 to ORDER_ENTRIES - 1 in turn, and a memory transaction carries its
    // entry's number as its ID. One read to memory shows where the turn stands, and reads of further lines move it
    // on, so that with the table empty the next line operation takes the given entry.
    static task aim_allocation(int entry);
      int shared = ORDER_ENTRIES - 8;
      int count;
      bit [31:0] address = 32'h0e00_0000;
      drain(2000);
      memory_read_ids.delete();
      void'(u_port3.read(address, 3, 3, 2'b01));
      drain(400);
      count = (entry - 8 - (memory_read_ids[0] - 8 + 1) % shared + shared) % shared;
      while (count > 0) begin
        int lines = (count > 64) ? 64 : count;
        address += 32'h800;
        void'(u_port3.read(address, 4 * lines - 1, 3, 2'b01));
        drain(1000);
        count -= lines;
      end
    endtask

    // ------------------------------------------------------------------
    // workload: every data way of both cores dirty, then all four ports write partial lines over them

    static function line_t workload_line(int core, int index);
      return {19'(19'h01000 + core * 8 + index / 256), 8'(index % 256)};
    endfunction

    static task fill_dirty(int core, int count);
      int next[2] = '{0, 0};
      longint deadline = cycle + 40000;
      while ((next[0] < count || next[1] < count) && cycle < deadline) begin
        while (next[0] < count && (core & 1) != 0 && u_core0.start_fill(workload_line(0, next[0]), next[0] / 256, 1'b1))
          next[0]++;
        while (next[1] < count && (core & 2) != 0 && u_core1.start_fill(workload_line(1, next[1]), next[1] / 256, 1'b1))
          next[1]++;
        if ((core & 1) == 0) next[0] = count;
        if ((core & 2) == 0) next[1] = count;
        tick();
      end
      while (!(u_core0.idle() && u_core1.idle()) && cycle < deadline) tick();
      for (int index = 0; index < count; index++) begin
        if ((core & 1) != 0)
          expect_true(u_core0.store(workload_line(0, index), {random64(), random64(), random64(), random64()}, 32'h0f0f_f00f),
            "core 0 could not store to a line that it filled owned");
        if ((core & 2) != 0)
          expect_true(u_core1.store(workload_line(1, index), {random64(), random64(), random64(), random64()}, 32'hf00f_0ff0),
            "core 1 could not store to a line that it filled owned");
      end
    endtask

    // Four beats over one line, with at least one byte left out.
    static task queue_partial_line(int port, line_t line);
      bit [7:0] strobes[$];
      for (int beat = 0; beat < 4; beat++) strobes.push_back(8'(random64()) | 8'h11);
      strobes[random_below(4)][random_below(8)] = 1'b0;
      case (port)
        0: void'(u_port0.write_strobes({line, 5'd0}, strobes));
        1: void'(u_port1.write_strobes({line, 5'd0}, strobes));
        2: void'(u_port2.write_strobes({line, 5'd0}, strobes));
        default: void'(u_port3.write_strobes({line, 5'd0}, strobes));
      endcase
    endtask

    static function int port_outstanding(int port);
      case (port)
        0: return u_port0.outstanding();
        1: return u_port1.outstanding();
        2: return u_port2.outstanding();
        default: return u_port3.outstanding();
      endcase
    endfunction

    // Streams partial-line writes from all ports, alternating between the cores' lines, and returns the
    // memory writes counted over the window.
    static task stream_writes(int warmup, int window, output int lines_written, output longint window_start);
      int issued[4] = '{0, 0, 0, 0};
      int writes_before;
      longint counts[7];
      longint start = cycle;
      window_start = start + warmup;
      writes_before = 0;
      while (cycle < start + warmup + window && !stopped()) begin
        for (int port = 0; port < 4; port++) begin
          if (port_outstanding(port) < 64) begin
            int index = ((issued[port] * 4 + port) / 2) % 1024;
            int core = (issued[port] + port) % 2;
            queue_partial_line(port, workload_line(core, index));
            issued[port]++;
          end
        end
        tick();
        if (cycle == start + warmup) begin
          writes_before = u_memory.writes;
          counts = '{aw_stalls, snoop_beats[0], snoop_beats[1], snoop_waits[0], snoop_waits[1], answer_beats[0],
                     answer_beats[1]};
        end
      end
      lines_written = u_memory.writes - writes_before;
      $display("stream: per kilocycle, AWs waited %0d port cycles, snoop beats %0d and %0d, snoops waited %0d and %0d, answer beats %0d and %0d",
        (aw_stalls - counts[0]) * 1000 / window, (snoop_beats[0] - counts[1]) * 1000 / window,
        (snoop_beats[1] - counts[2]) * 1000 / window, (snoop_waits[0] - counts[3]) * 1000 / window,
        (snoop_waits[1] - counts[4]) * 1000 / window, (answer_beats[0] - counts[5]) * 1000 / window,
        (answer_beats[1] - counts[6]) * 1000 / window);
    endtask
  endclass

  // ------------------------------------------------------------------
  // the peak workload with cores that answer before the bound

  class EarlyAnswerRun extends Steps;
    // 512 lines from 20000000, the even ones in core 0 and the odd ones in core 1, in ways 0 and 1
    static function line_t early_line(int index);
      return line_t'(32'h2000_0000 >> 5) + line_t'(index);
    endfunction

    static function int port_aw_waiting(int port);
      case (port)
        0: return u_port0.aw_waiting();
        1: return u_port1.aw_waiting();
        2: return u_port2.aw_waiting();
        default: return u_port3.aw_waiting();
      endcase
    endfunction

    static task fill_lines();
      int next[2] = '{0, 1};
      longint deadline = cycle + 20000;
      while ((next[0] < 512 || next[1] < 512) && cycle < deadline) begin
        while (next[0] < 512 && u_core0.start_fill(early_line(next[0]), next[0] / 256, 1'b1)) next[0] += 2;
        while (next[1] < 512 && u_core1.start_fill(early_line(next[1]), next[1] / 256, 1'b1)) next[1] += 2;
        tick();
      end
      while (!(u_core0.idle() && u_core1.idle()) && cycle < deadline) tick();
      for (int index = 0; index < 512; index++) begin
        bit [255:0] bytes = {random64(), random64(), random64(), random64()};
        if (index % 2 == 0)
          expect_true(u_core0.store(early_line(index), bytes, 32'h0f0f_f00f),
            "early answers: core 0 could not store to a line that it filled owned");
        else
          expect_true(u_core1.store(early_line(index), bytes, 32'hf00f_0ff0),
            "early answers: core 1 could not store to a line that it filled owned");
      end
    endtask

    // Port p writes lines 4g + p in turn, every strobe set but the top byte of beat g mod 4, and keeps two
    // bursts waiting at AW. Returns the memory writes counted over the window.
    static task stream(int warmup, int window, output int lines_written, output longint window_start);
      int group[4] = '{0, 0, 0, 0};
      int writes_before = 0;
      longint start = cycle;
      window_start = start + warmup;
      while (cycle < start + warmup + window && !stopped()) begin
        for (int port = 0; port < 4; port++) begin
          while (port_aw_waiting(port) < 2) begin
            bit [7:0] strobes[$] = '{8'hff, 8'hff, 8'hff, 8'hff};
            line_t line = early_line((4 * group[port] + port) % 512);
            strobes[group[port] % 4] = 8'h7f;
            case (port)
              0: void'(u_port0.write_strobes({line, 5'd0}, strobes));
              1: void'(u_port1.write_strobes({line, 5'd0}, strobes));
              2: void'(u_port2.write_strobes({line, 5'd0}, strobes));
              default: void'(u_port3.write_strobes({line, 5'd0}, strobes));
            endcase
            group[port]++;
          end
        end
        tick();
        if (cycle == window_start) writes_before = u_memory.writes;
      end
      lines_written = u_memory.writes - writes_before;
    endtask

    // Cores answer every request 1 to 16 cycles after its handshake, at random; the rate must still be
    // min(500, ORDER_ENTRIES x 1000 / 160) lines per kilocycle, in update and in invalidate mode.
    // A window of 4,000 cycles may cut one line off at its edges.
    static task run_early_answers(string kind);
      int lines_written;
      longint window_start;
      int window;
      int goal = (ORDER_ENTRIES * 1000 / 160 < 500) ? ORDER_ENTRIES * 1000 / 160 : 500;
      if (!$value$plusargs("early_window=%d", window)) window = 4000;
      watchdog = 36000 + window;
      start_block();
      u_memory.latency = 160;
      u_memory.latency_jitter = 0;
      configure_cores(16, !$test$plusargs("answers_at_bound"), 100, 0);
      u_core0.fill_latency = 2;
      u_core1.fill_latency = 2;
      set_update_mode((kind == "update") ? 4'hf : 4'h0);
      fill_lines();
      expect_true(u_core0.dirty_lines() == 256 && u_core1.dirty_lines() == 256,
        $sformatf("early answers: %0d and %0d dirty lines after the fill, expected 256 each", u_core0.dirty_lines(),
          u_core1.dirty_lines()));
      stream(2000, window, lines_written, window_start);
      $display("early answers, %s: window from cycle %0d to %0d", kind, window_start, window_start + window);
      $display("early answers, %s: %0d lines in %0d cycles, %0.2f per kilocycle, answers up to %0d cycles", kind,
        lines_written, window, real'(lines_written) * 1000.0 / real'(window),
        u_core0.max_answer_delay > u_core1.max_answer_delay ? u_core0.max_answer_delay : u_core1.max_answer_delay);
      expect_true((lines_written + 1) * 1000 >= goal * window,
        $sformatf("early answers, %s: %0d lines in %0d cycles, %0.2f per kilocycle, below %0d", kind, lines_written,
          window, real'(lines_written) * 1000.0 / real'(window), goal));
      final_checks();
    endtask
  endclass

  // ------------------------------------------------------------------
  // steps shared by the directed runs

  class Checks extends Steps;
    static function void clear_taken();
      u_port0.address_taken = NEVER;
      u_port1.address_taken = NEVER;
      u_port2.address_taken = NEVER;
      u_port3.address_taken = NEVER;
      u_core0.event_taken = NEVER;
      u_core1.event_taken = NEVER;
    endfunction

    static function longint first_address_taken();
      longint first = NEVER;
      longint taken[4] = '{u_port0.address_taken, u_port1.address_taken, u_port2.address_taken,
                           u_port3.address_taken};
      foreach (taken[i])
        if (taken[i] != NEVER && (first == NEVER || taken[i] < first)) first = taken[i];
      return first;
    endfunction

    static function bit bursts_open();
      return u_port0.taken_bursts_open() || u_port1.taken_bursts_open() || u_port2.taken_bursts_open()
          || u_port3.taken_bursts_open();
    endfunction

    static function bit [7:0] kinds_seen(int core, line_t line);
      if (core == 0) return u_core0.kinds_seen.exists(line) ? u_core0.kinds_seen[line] : 8'd0;
      return u_core1.kinds_seen.exists(line) ? u_core1.kinds_seen[line] : 8'd0;
    endfunction

    static function longint acknowledged_at(int core, line_t line);
      if (core == 0) return u_core0.acknowledged_at.exists(line) ? u_core0.acknowledged_at[line] : NEVER;
      return u_core1.acknowledged_at.exists(line) ? u_core1.acknowledged_at[line] : NEVER;
    endfunction

    // An access presented from the first cycle after a reset is taken within a few cycles of the opening.
    static task expect_taken(string what, longint taken, longint earliest, int slack);
      expect_true(taken != NEVER && taken >= earliest && taken <= earliest + slack,
        $sformatf("%s: taken at cycle %0d, expected from %0d to %0d", what, taken, earliest, earliest + slack));
    endtask

    // A write of a line that core 0 holds shared from each port, so that each port's close shows its mode.
    static task probe_modes(int group, int set);
      for (int port = 0; port < 4; port++) begin
        line_t line = directed_line(group, set, port);
        prepare_line(0, line, port, 1'b0, 1'b0);
        void'(port_write(port, line, 30));
      end
      drain(3000);
    endtask

    static function void random_cores(int activity);
      u_core0.random_activity = 1'b1;
      u_core1.random_activity = 1'b1;
      u_core0.activity_percent = activity;
      u_core1.activity_percent = activity;
    endfunction
  endclass

  class LatencyAndWorkload extends Steps;
    static task run_workload();
      int lines_written;
      longint window_start;
      int window = 4000;
      watchdog = 40000;
      start_block();
      u_memory.latency = 160;
      u_memory.latency_jitter = 0;
      configure_cores(16, 1'b0, 100, 0);
      u_core0.fill_latency = 2;
      u_core1.fill_latency = 2;
      set_update_mode(4'hf);
      fill_dirty(3, 1024);
      expect_true(u_core0.dirty_lines() == 1024 && u_core1.dirty_lines() == 1024,
        $sformatf("workload: %0d and %0d dirty lines after the fill, expected 1024 each", u_core0.dirty_lines(),
          u_core1.dirty_lines()));
      stream_writes(400, window, lines_written, window_start);
      $display("FIGURE workload_start_ns %0d", longint'(real'(window_start) * clk_period));
      $display("FIGURE workload_end_ns %0d", longint'(real'(window_start + window) * clk_period));
      $display("FIGURE lines_per_kcycle %0d", lines_written * 1000 / window);
      $display("FIGURE order_entries %0d", ORDER_ENTRIES);
      $display("workload: %0d lines in %0d cycles, %0d memory transactions at most in flight, answers up to %0d cycles",
        lines_written, window, u_memory.max_in_flight, u_core0.max_answer_delay);
      final_checks();
    endtask

    static task probe(bit write, line_t line, output int latency);
      probe_start = NEVER;
      probe_latency = -1;
      probe_armed = 1'b1;
      if (write) void'(u_port0.write({line, 5'd0}, 0, 3, 2'b01, 0));
      else void'(u_port0.read({line, 5'd0}, 0, 3, 2'b01));
      drain(2000);
      probe_armed = 1'b0;
      latency = probe_latency;
      expect_true(latency >= 0, $sformatf("latency: no snoop request for the %s", write ? "write" : "read"));
    endtask

    // An AR that finds the DMA side's clock stopped is taken one edge later than one that comes while a line
    // is in flight.
    static task wake_waits();
      repeat (40) tick();
      ar_waits.delete();
      void'(u_port0.read({19'h00779, 8'h23, 5'd0}, 0, 3, 2'b01));
      repeat (6) tick();
      void'(u_port0.read({19'h0077a, 8'h24, 5'd0}, 0, 3, 2'b01));
      drain(400);
      expect_true(ar_waits.size() == 2 && ar_waits[0] == 2 && ar_waits[1] == 1,
        $sformatf("latency: ARs taken %p edges after ARVALID was first seen, expected 2 from idle and 1 while busy",
          ar_waits));
    endtask

    static task run_latency();
      int read_latency;
      int write_latency;
      line_t owned = {19'h00777, 8'h21};
      line_t shared = {19'h00778, 8'h22};
      watchdog = 8000;
      start_block();
      u_memory.latency = 20;
      u_memory.latency_jitter = 0;
      void'(u_core0.start_fill(owned, 0, 1'b1));
      void'(u_core1.start_fill(shared, 1, 1'b0));
      drain(500);
      void'(u_core0.store(owned, {4{random64()}}, 32'h0000_ff00));
      probe(1'b0, owned, read_latency);
      probe(1'b1, shared, write_latency);
      wake_waits();
      $display("latency: read %0d cycles, write %0d cycles", read_latency, write_latency);
      $display("FIGURE snoop_latency_cycles %0d", (read_latency > write_latency) ? read_latency : write_latency);
      expect_true(read_latency <= 5 && write_latency <= 5,
        $sformatf("latency: snoop request %0d cycles after the port register for the read, %0d for the write, expected 5",
          read_latency, write_latency));
      final_checks();
    endtask

  endclass

  class RandomRun extends Steps;
    // ------------------------------------------------------------------
    // random traffic from all ports and both cores over a few sets

    static task run_random();
      int length = 6000;
      watchdog = 40000;
      start_block();
      make_pool(3, 4);
      u_memory.latency = 4;
      u_memory.latency_jitter = 40;
      u_memory.ready_percent = 80;
      u_memory.error_percent = (seed % 3 == 2) ? 3 : 0;
      configure_cores(4, 1'b1, 70, 20);
      u_core0.fill_latency = 12;
      u_core1.fill_latency = 30;
      u_core0.writeback_latency = 25;
      u_core1.writeback_latency = 8;
      u_core0.random_activity = 1'b1;
      u_core1.random_activity = 1'b1;
      configure_ports(6, 50, 15, 1'b1);
      set_update_mode(4'(random_ctrl()));
      start_traffic();
      repeat (length / 2) tick();
      set_update_mode(4'(random_ctrl()));
      repeat (length / 2) tick();
      final_checks();
    endtask

  endclass

  class OrderingRun extends Steps;
    // ------------------------------------------------------------------
    // ordering cases: O1, O2 and the copy engine

    // A DMA operation meets each kind of core event at offsets from 0 to 200 cycles, with the cores'
    // A DMA read and a DMA write meet each kind of core event at offsets from 0 to 200 cycles, with the cores'
    // memory path slower than the master's. The ports' mode alternates between invalidate and update.
    static task sweep_events();
      int offsets[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 16, 24, 40, 70, 110, 150, 200};
      u_memory.latency = 20;
      u_memory.latency_jitter = 0;
      u_core0.fill_latency = 60;
      u_core1.fill_latency = 60;
      u_core0.writeback_latency = 60;
      u_core1.writeback_latency = 60;
      foreach (offsets[i]) begin
        line_t lines[2][4];
        set_update_mode((i % 2 == 0) ? 4'h0 : 4'hf);
        for (int kind = 0; kind < 2; kind++)
          for (int tag = 0; tag < 4; tag++) lines[kind][tag] = directed_line(1, 2 * i + kind, tag);
        for (int kind = 0; kind < 2; kind++) begin
          void'(core_fill(0, lines[kind][2], 1, 1'b1));
          void'(core_fill(1, lines[kind][3], 2, 1'b0));
        end
        wait_cores();
        for (int kind = 0; kind < 2; kind++)
          expect_true(core_store(0, lines[kind][2]), $sformatf("could not store to %s in core 0", line_name(lines[kind][2])));
        for (int kind = 0; kind < 2; kind++) begin
          void'(core_fill(0, lines[kind][0], 0, 1'b1));
          void'(core_evict(0, lines[kind][2]));
          void'(core_fill(1, lines[kind][1], 3, 1'b0));
          void'(core_upgrade(1, lines[kind][3]));
        end
        repeat (offsets[i]) tick();
        for (int tag = 0; tag < 4; tag++) begin
          void'(port_write(tag, lines[0][tag], (tag == 1) ? 0 : 40));
          void'(port_read(tag, lines[1][tag]));
        end
        drain(3000);
        for (int kind = 0; kind < 2; kind++) begin
          void'(core_store(0, lines[kind][0]));
          void'(core_store(1, lines[kind][3]));
        end
        if (stopped()) return;
      end
    endtask

    // O2: write-back(A) waits behind a DMA write of A while fill(B) of the same set and way must wait behind it.
    static task same_set_order(bit [3:0] modes, int set);
      line_t line_a = directed_line(2, set, 0);
      line_t line_b = directed_line(2, set, 1);
      int holds = core_holds(0);
      set_update_mode(modes);
      prepare_line(0, line_a, 2, 1'b1, 1'b1);
      void'(port_write(0, line_a, 40, 150));
      wait_holds(0, holds + 1);
      void'(core_evict(0, line_a));
      expect_true(core_fill(0, line_b, 2, 1'b1), "O2: could not queue the fill of B behind the write-back of A");
      wait_cores();
      drain(2000);
      expect_true(core_store(0, line_b), "O2: core 0 does not hold B after its fill");
      void'(port_read(1, line_b));
      void'(port_write(2, line_b, 40));
      drain(2000);
    endtask

    // A copy engine reads X and writes Y, with the W data only after the read data, while a fill of X and a
    // write-back of Y are pending in the cores.
    static task copy_engine();
      line_t source = directed_line(3, 5, 0);
      line_t target = directed_line(3, 6, 0);
      DmaBurst read_burst;
      int accepted;
      set_update_mode(4'h0);
      prepare_line(1, target, 0, 1'b1, 1'b1);
      u_core0.fill_latency = 300;
      u_core1.writeback_latency = 300;
      void'(core_fill(0, source, 0, 1'b1));
      void'(core_evict(1, target));
      accepted = u_core0.acks_received;
      while (u_core0.acks_received == accepted) tick();
      repeat (4) tick();
      read_burst = u_port2.read({source, 5'd0}, 3, 3, 2'b01);
      void'(u_port2.write({target, 5'd0}, 3, 3, 2'b01, 30, 0, 0, read_burst));
      drain(3000);
      u_core0.fill_latency = 6;
      u_core1.writeback_latency = 6;
    endtask

    // Two writes of one line from two ports wait for W data while reads of the line from the other two ports
    // come in. Each read is placed ahead of the waiting writes and returns before their W data is sent.
    static task reads_ahead_of_writes();
      line_t line = directed_line(3, 20, 0);
      DmaBurst writes[2];
      DmaBurst reads[2];
      set_update_mode(4'h0);
      prepare_line(0, line, 1, 1'b1, 1'b1);
      writes[0] = port_write(0, line, 30, 300);
      writes[1] = port_write(1, line, 30, 300);
      repeat (20) tick();
      reads[0] = port_read(2, line);
      reads[1] = port_read(3, line);
      drain(2000);
      foreach (reads[i])
        expect_true(reads[i].finished != NEVER && reads[i].finished < writes[0].data_sent
          && reads[i].finished < writes[1].data_sent,
          $sformatf("reads ahead of writes: read %0d finished at %0d, the writes' W data went at %0d and %0d", i,
            reads[i].finished, writes[0].data_sent, writes[1].data_sent));
    endtask

    static function void hold_read_data(bit hold);
      u_port0.rready_percent = hold ? 0 : 100;
      u_port1.rready_percent = hold ? 0 : 100;
      u_port2.rready_percent = hold ? 0 : 100;
      u_port3.rready_percent = hold ? 0 : 100;
    endfunction

    // Every port reads 26 lines with RREADY held low, 104 reads in all, so that every shared entry holds a read
    // whose line is in its slot. Each line is then written from the next port, and these writes must finish
    // while no read can retire.
    static task writes_behind_held_reads();
      bit [31:0] base = 32'h0070_0000;
      DmaBurst writes[4];
      longint deadline;
      bit finished;
      hold_read_data(1'b1);
      void'(u_port0.read(base, 103, 3, 2'b01));
      void'(u_port1.read(base + 32'd832, 103, 3, 2'b01));
      void'(u_port2.read(base + 32'd1664, 103, 3, 2'b01));
      void'(u_port3.read(base + 32'd2496, 103, 3, 2'b01));
      repeat (20) tick();
      deadline = cycle + 1000;
      while (!u_memory.idle() && cycle < deadline) tick();

      writes[0] = u_port1.write(base, 103, 3, 2'b01);
      writes[1] = u_port2.write(base + 32'd832, 103, 3, 2'b01);
      writes[2] = u_port3.write(base + 32'd1664, 103, 3, 2'b01);
      writes[3] = u_port0.write(base + 32'd2496, 103, 3, 2'b01);
      deadline = cycle + 3000;
      do begin
        tick();
        finished = 1'b1;
        foreach (writes[i]) finished &= writes[i].finished != NEVER;
      end while (!finished && cycle < deadline);
      foreach (writes[i])
        expect_true(writes[i].finished != NEVER,
          $sformatf("writes behind held reads: no B in 3000 cycles for the write of port %0d's lines", i));
      hold_read_data(1'b0);
      drain(3000);
    endtask

    // Core 1's snoop channel is held off while 24 reads of lines that it owns come in, so its snoop queue fills,
    // lookups stop and most of the reads wait in the table. A read of a line that no core holds comes after them,
    // in the given entry. Once the channel opens, the waiting reads are looked up first, oldest first, and a fill
    // of the last read's line by core 0, presented just after the opening, goes ahead of that read: it is
    // acknowledged before the read returns, and the read, looked up after the fill, snoops core 0.
    static task event_ahead_of_waiting_read(int entry, int set);
      line_t line = directed_line(13, set, 0);
      longint opening;
      DmaBurst read;
      set_update_mode(4'h0);
      for (int index = 0; index < 24; index++)
        prepare_line(1, directed_line(13, set + 1 + index, 0), index % 4, 1'b1, 1'b0);
      aim_allocation(entry - 24);
      opening = cycle + 200;
      u_core1.stall_snoops_until = opening;
      for (int index = 0; index < 24; index++) void'(port_read(1 + index % 3, directed_line(13, set + 1 + index, 0)));
      repeat (60) tick();
      read = port_read(0, line);
      while (cycle < opening + 5) tick();
      expect_true(core_fill(0, line, 0, 1'b1), "event ahead of a waiting read: could not start the fill");
      drain(3000);
      expect_true(Checks::acknowledged_at(0, line) != NEVER && Checks::acknowledged_at(0, line) < read.finished,
        $sformatf("event ahead of a waiting read in entry %0d: fill acknowledged at %0d, the read returned at %0d",
          entry, Checks::acknowledged_at(0, line), read.finished));
      expect_true(Checks::kinds_seen(0, line) == (8'd1 << SNP_READ),
        $sformatf("event ahead of a waiting read in entry %0d: core 0 saw messages %b, expected a READ", entry,
          Checks::kinds_seen(0, line)));
    endtask

    // Three writes of one line: the first's W data comes after 60 cycles, the second's at once and the third's
    // after 500. Once the first's beats are in, the third is the oldest write still waiting for W data, so a read
    // that comes then is placed ahead of it and returns before the third's W data is sent. The first write, in
    // entry 78, starts its memory write once the gate has passed over two writes, 9 cycles after its last W beat.
    static task gate_behind_landed_write();
      line_t line = directed_line(13, 60, 0);
      DmaBurst first;
      DmaBurst third;
      DmaBurst read;
      set_update_mode(4'h0);
      aim_allocation(78);
      memory_write_at.delete();
      first = port_write(0, line, 30, 60);
      repeat (4) tick();
      void'(port_write(1, line, 30, 0));
      repeat (4) tick();
      third = port_write(2, line, 30, 500);
      repeat (150) tick();
      read = port_read(3, line);
      drain(3000);
      expect_true(memory_write_at.exists(78) && memory_write_at[78] == first.data_sent + 9,
        $sformatf("gate behind a landed write: the first write's memory AW at %0d, expected 9 cycles after its last W beat at %0d",
          memory_write_at.exists(78) ? memory_write_at[78] : NEVER, first.data_sent));
      expect_true(read.finished != NEVER && read.finished < third.data_sent,
        $sformatf("gate behind a landed write: the read finished at %0d, the third write's W data went at %0d",
          read.finished, third.data_sent));
    endtask

    // Two writes of one line that core 0 holds shared: the first sends its W data at once, the second, in the given
    // entry, only after 400 cycles. Once the first's beats are in, the second is the oldest write of the line still
    // waiting for W data, so a read that comes while the first waits for core 0's answer is placed between the two.
    // It returns the line with the first write's bytes and without the second's, before the second's W data is sent.
    static task read_between_writes(int entry);
      line_t line = directed_line(14, entry, 0);
      bit [255:0] original;
      bit [255:0] expected;
      DmaBurst first;
      DmaBurst second;
      DmaBurst read;
      set_update_mode(4'h0);
      u_memory.latency = 60;
      prepare_line(0, line, 0, 1'b0, 1'b0);
      aim_allocation(entry - 1);
      memory_write_at.delete();
      original = coherent_value(line);
      u_core0.response_latency = 16;
      first = port_write(0, line, 30, 0);
      repeat (2) tick();
      second = port_write(1, line, 30, 400);
      while (first.data_sent == NEVER && !stopped()) tick();
      repeat (2) tick();
      read = port_read(2, line);
      drain(3000);
      u_core0.response_latency = 4;
      u_memory.latency = 20;
      expected = merge(original, first.ops[0].data, first.ops[0].mask);
      expect_true(memory_write_at.exists(entry - 1) && memory_write_at.exists(entry),
        $sformatf("read between writes: the writes did not take entries %0d and %0d", entry - 1, entry));
      expect_true(read.finished != NEVER && read.finished < second.data_sent,
        $sformatf("read between writes in entry %0d: the read finished at %0d, the second write's W data went at %0d",
          entry, read.finished, second.data_sent));
      expect_true(read.ops[0].read_data == expected,
        $sformatf("read between writes in entry %0d: the read returned %h, expected the first write's bytes in %h",
          entry, read.ops[0].read_data, expected));
    endtask

    static task run_ordering();
      watchdog = 60000;
      start_block();
      sweep_events();
      same_set_order(4'h0, 200);
      same_set_order(4'hf, 201);
      copy_engine();
      reads_ahead_of_writes();
      writes_behind_held_reads();
      event_ahead_of_waiting_read(68, 0);
      event_ahead_of_waiting_read(96, 30);
      gate_behind_landed_write();
      read_between_writes(11);
      read_between_writes(111);
      final_checks();
    endtask

  endclass

  class DataRun extends Steps;
    // ------------------------------------------------------------------
    // data cases: answers that end together, merges, cancels, stale tags, updates, W lag, errors, exclusive access

    // Both cores end a DATA answer in the same cycle, twice. Their snoop channels are held off while two reads of
    // each core's dirty lines queue up, then open together, so the answers start and end together. One line waits a
    // cycle for the forwarding bus each time, and its fourth beat must come from its held register, because the
    // next answer's first beat already stands in the beat register. The two engines take turns at losing.
    static task answers_end_together();
      line_t lines[2][2];
      longint together = data_answers_together;
      longint deadline;
      set_update_mode(4'h0);
      u_core0.response_latency = 6;
      u_core1.response_latency = 6;
      for (int core = 0; core < 2; core++)
        for (int index = 0; index < 2; index++) begin
          lines[core][index] = directed_line(20, 2 * core + index, 0);
          prepare_line(core, lines[core][index], index, 1'b1, 1'b1);
        end
      u_core0.stall_snoops_until = cycle + 100;
      u_core1.stall_snoops_until = cycle + 100;
      for (int index = 0; index < 2; index++) begin
        void'(port_read(2 * index, lines[0][index]));
        void'(port_read(2 * index + 1, lines[1][index]));
      end
      deadline = cycle + 90;
      while (!(core0_snp_valid && core1_snp_valid) && cycle < deadline) tick();
      expect_true(core0_snp_valid && core1_snp_valid, "answers end together: the READs did not wait at both cores");
      drain(2000);
      expect_true(data_answers_together - together == 2,
        $sformatf("answers end together: both cores ended a DATA answer in the same cycle %0d times, expected 2",
          data_answers_together - together));
      u_core0.response_latency = 4;
      u_core1.response_latency = 4;
    endtask

    // A full-length burst with sparse strobes over dirty lines of both cores, in invalidate mode.
    static task full_burst();
      bit [31:0] start = 32'h0060_0008;
      for (int index = 0; index < 65; index++) begin
        line_t line = start[31:5] + 27'(index);
        prepare_line(index % 2, line, index % 4, 1'b1, 1'b1);
      end
      set_update_mode(4'h0);
      void'(u_port1.write(start, 255, 3, 2'b01, 50));
      void'(u_port2.write(start + 32'd64, 15, 3, 2'b10, 50));
      void'(u_port3.write(start + 32'd900, 15, 2, 2'b00, 40));
      drain(6000);
    endtask

    // A write-back and an upgrade that waited behind an invalidating DMA write are acknowledged with cancel.
    static task cancel_cases();
      for (int round = 0; round < 4 && !stopped(); round++) begin
        int writer = round % 2;
        int upgrader = 1 - writer;
        line_t dirty = directed_line(4, 10 + 4 * round, 0);
        line_t shared = directed_line(4, 11 + 4 * round, 0);
        line_t spacer = directed_line(4, 12 + 4 * round, 0);
        int cancels = u_core0.cancels_received + u_core1.cancels_received;
        int holds[2];
        set_update_mode(4'h0);
        prepare_line(writer, dirty, 1, 1'b1, 1'b1);
        prepare_line(upgrader, shared, 1, 1'b0, 1'b0);
        // every other round, one more event shifts which slot of the event queues the cancelled ones take
        if (round >= 2) begin
          prepare_line(0, spacer, 2, 1'b0, 1'b0);
          prepare_line(1, spacer, 2, 1'b0, 1'b0);
        end
        holds = '{u_core0.holds_received, u_core1.holds_received};
        void'(port_write(0, dirty, 40, 120));
        void'(port_write(1, shared, 40, 120));
        wait_holds(writer, holds[writer] + 1);
        expect_true(core_evict(writer, dirty), "cancel cases: could not write back the held line");
        wait_holds(upgrader, holds[upgrader] + 1);
        expect_true(core_upgrade(upgrader, shared), "cancel cases: could not upgrade the held line");
        drain(2000);
        expect_true(u_core0.cancels_received + u_core1.cancels_received == cancels + 2,
          $sformatf("cancel cases, round %0d: %0d cancelled acknowledgements, expected 2", round,
            u_core0.cancels_received + u_core1.cancels_received - cancels));
      end
    endtask

    // A line owned in both cores by a stale tag, and in two ways of one core.
    static task stale_tags();
      line_t both = directed_line(5, 20, 0);
      line_t ways = directed_line(5, 21, 0);
      set_update_mode(4'h0);
      prepare_line(0, both, 0, 1'b1, 1'b1);
      prepare_line(0, ways, 0, 1'b1, 1'b1);
      void'(port_write(0, both, 40));
      void'(port_write(1, ways, 40));
      drain(2000);
      prepare_line(1, both, 1, 1'b1, 1'b1);
      prepare_line(0, ways, 2, 1'b1, 1'b1);
      void'(port_read(2, both));
      void'(port_read(3, ways));
      drain(2000);
      void'(port_write(2, both, 40));
      void'(port_write(3, ways, 40));
      drain(2000);
    endtask

    // O3: stores right after each close, clean hits in update mode, and a snoop channel held off for 200 cycles.
    static task update_cases();
      line_t clean_owned = directed_line(6, 30, 0);
      line_t clean_shared = directed_line(6, 31, 0);
      line_t dirty = directed_line(6, 32, 0);
      set_update_mode(4'hf);
      u_core0.store_after_close = 1'b1;
      u_core1.store_after_close = 1'b1;
      prepare_line(0, clean_owned, 0, 1'b1, 1'b0);
      prepare_line(1, clean_shared, 0, 1'b0, 1'b0);
      prepare_line(0, dirty, 1, 1'b1, 1'b1);
      void'(port_write(0, clean_owned, 40));
      void'(port_write(1, clean_shared, 40));
      drain(2000);
      u_core0.stall_snoops_until = cycle + 200;
      void'(port_write(2, dirty, 40));
      void'(port_read(3, clean_owned));
      drain(2000);

      // core 1 held off while holds, reads and closes of six of its lines queue up
      for (int index = 0; index < 6; index++)
        prepare_line(1, directed_line(6, 40 + index, 0), index % 4, index % 2 == 0, index % 2 == 0 && index != 4);
      u_core1.stall_snoops_until = cycle + 200;
      for (int index = 0; index < 6; index++) begin
        if (index % 3 == 1) void'(port_read(index % 4, directed_line(6, 40 + index, 0)));
        else void'(port_write(index % 4, directed_line(6, 40 + index, 0), 40));
      end
      drain(2000);
      u_core0.store_after_close = 1'b0;
      u_core1.store_after_close = 1'b0;
    endtask

    // Two closes wait on core 1's stalled channel, and a READ is queued behind them. Once the channel opens, the
    // close already presented goes first and the READ must follow it, since no request was taken for long.
    static task close_then_request();
      line_t first = directed_line(6, 48, 0);
      line_t second = directed_line(6, 49, 0);
      line_t owned = directed_line(6, 50, 0);
      bit [2:0] order[$];
      longint deadline;
      int holds;
      prepare_line(1, first, 0, 1'b0, 1'b0);
      prepare_line(1, second, 1, 1'b0, 1'b0);
      prepare_line(1, owned, 2, 1'b1, 1'b1);
      holds = u_core1.holds_received;
      void'(port_write(0, first, 0));
      void'(port_write(1, second, 0));
      wait_holds(1, holds + 2);
      u_core1.stall_snoops_until = cycle + 100000;

      deadline = cycle + 400;
      while (!(core1_snp_valid && core1_snp_type >= SNP_CLOSE_INVALIDATE) && cycle < deadline) tick();
      repeat (80) tick();
      void'(port_read(2, owned));
      repeat (40) tick();
      u_core1.stall_snoops_until = cycle;

      deadline = cycle + 200;
      while (order.size() < 3 && cycle < deadline) begin
        if (core1_snp_valid && core1_snp_ready && core1_snp_last) order.push_back(core1_snp_type);
        tick();
      end
      expect_true(order.size() == 3 && order[0] >= SNP_CLOSE_INVALIDATE && order[1] == SNP_READ
        && order[2] >= SNP_CLOSE_INVALIDATE,
        $sformatf("close and request order: core 1 took %p, expected a close, the READ, a close", order));
      drain(2000);
    endtask

    // O4: W data lagging 0 to 40 cycles behind AW on dirty-hit partial writes.
    static task w_lag_sweep();
      set_update_mode(4'h5);
      for (int lag = 0; lag <= 40; lag += 2) begin
        line_t line = directed_line(7, 40 + lag, 0);
        prepare_line(lag % 4 == 0 ? 0 : 1, line, 3, 1'b1, 1'b1);
        void'(port_write((lag / 2) % 4, line, 40, lag));
      end
      drain(3000);
    endtask

    // L5: memory answers SLVERR on a merged write; the core keeps its data and the port gets SLVERR.
    static task error_cases();
      line_t merged = directed_line(8, 50, 0);
      line_t plain = directed_line(8, 51, 0);
      line_t read = directed_line(8, 52, 0);
      set_update_mode(4'h0);
      ahb_write(REG_IRQ_STATUS, 32'h7);
      prepare_line(0, merged, 0, 1'b1, 1'b1);
      u_memory.error_lines[merged] = 1'b1;
      u_memory.error_lines[plain] = 1'b1;
      u_memory.error_lines[read] = 1'b1;
      void'(port_write(0, merged, 40));
      void'(port_write(1, plain, 40));
      void'(port_read(2, read));
      drain(2000);
      u_memory.error_lines.delete();
      expect_true(u_port0.slverr_seen != 0 && u_port1.slverr_seen != 0 && u_port2.slverr_seen != 0,
        "error cases: a port did not see SLVERR");
      void'(port_read(3, merged));
      drain(2000);
      repeat (4) @(posedge hclk);
      ahb_expect(REG_IRQ_STATUS, 32'h2, 32'h2);
      ahb_write(REG_IRQ_STATUS, 32'h2);
      ahb_expect(REG_IRQ_STATUS, 32'h0, 32'h2);
    endtask

    // L6: exclusive reads and writes are served as normal ones and answered OKAY.
    static task exclusive_cases();
      line_t line = directed_line(9, 60, 0);
      u_port0.lock_percent = 100;
      u_port1.lock_percent = 100;
      prepare_line(1, line, 0, 1'b1, 1'b1);
      void'(port_read(0, line));
      void'(port_write(1, line, 0));
      void'(port_write(0, directed_line(9, 61, 0), 20));
      drain(2000);
      u_port0.lock_percent = 10;
      u_port1.lock_percent = 10;
    endtask

    // S1: a full-length burst whose beats all carry full strobes but the last, which is sparse, over lines
    // that the cores hold dirty. The last line must be held with HOLD_DATA and merged with the core's bytes.
    static task sparse_last_beat();
      bit [31:0] start = 32'h0062_0000;
      line_t last = start[31:5] + 27'd63;
      bit [7:0] strobes[$];
      DmaBurst burst;
      bit [7:0] seen;
      for (int index = 0; index < 64; index++) begin
        line_t line = start[31:5] + 27'(index);
        while (!core_fill(index % 2, line, 1 + index % 3, 1'b1)) tick();
      end
      wait_cores();
      for (int index = 0; index < 64; index++)
        expect_true(core_store(index % 2, start[31:5] + 27'(index)), "S1: could not make a line dirty");
      set_update_mode(4'h0);
      for (int beat = 0; beat < 256; beat++) strobes.push_back((beat == 255) ? 8'h5a : 8'hff);
      burst = u_port0.write_strobes(start, strobes);
      drain(4000);
      seen = Checks::kinds_seen(63 % 2, last);
      expect_true(burst.finished != NEVER, "S1: the burst was not answered");
      expect_true(seen[SNP_HOLD_DATA] && !seen[SNP_HOLD],
        $sformatf("S1: the core holding the last line saw messages %b, expected HOLD_DATA and no HOLD", seen));
    endtask

    // A write whose 32 strobes are all written before its lookup holds the owning core with HOLD. It waits behind
    // an earlier write of the line whose W data comes late, so its own W beats are in by then.
    static task full_before_lookup();
      line_t line = directed_line(9, 70, 0);
      DmaBurst second;
      bit [7:0] seen;
      set_update_mode(4'hf);
      prepare_line(0, line, 2, 1'b1, 1'b1);
      aim_allocation(68);
      void'(port_write(0, line, 40, 200));
      repeat (10) tick();
      second = u_port1.write({line, 5'd0}, 3, 3, 2'b01);
      drain(2000);
      seen = Checks::kinds_seen(0, line);
      expect_true(second.finished != NEVER && seen[SNP_HOLD_DATA] && seen[SNP_HOLD],
        $sformatf("full before lookup: core 0 saw messages %b, expected HOLD_DATA for the first write and HOLD for the second",
          seen));
    endtask

    // A forwarded-line register changing hands. Six writes over core 0's dirty lines hold their W data back, so
    // they keep the write registers of ports 0 and 1 and the first four shared ones. A read of a line that core 1
    // owns holds the reads' register while core 1's snoop channel is held off. A read of line E, which core 0 is
    // filling, then takes the next shared register and is answered RETRY, which frees it. Once the fill is done, E
    // looks up again, now in the reads' register, and snoops core 0. A read of line F, which core 0 holds dirty,
    // comes the given number of cycles after that snoop is taken and takes the shared register that E gave up.
    // For one of the offsets it does so in the cycle of E's answer. F must return core 0's bytes every time.
    static task register_handover(int group, int offset);
      line_t writes[6];
      line_t held = directed_line(group, 10, 0);
      line_t line_e = directed_line(group, 11, 0);
      line_t line_f = directed_line(group, 12, 0);
      longint deadline;
      DmaBurst read_f;
      for (int index = 0; index < 6; index++) begin
        writes[index] = directed_line(group, index, 0);
        prepare_line(0, writes[index], index % 4, 1'b1, 1'b1);
      end
      prepare_line(1, held, 0, 1'b1, 1'b0);
      prepare_line(0, line_f, 1, 1'b1, 1'b1);
      for (int index = 0; index < 6; index++) void'(port_write(index % 2, writes[index], 40, 700));
      repeat (60) tick();
      u_core1.stall_snoops_until = cycle + 300;
      void'(port_read(2, held));
      repeat (20) tick();
      u_core0.fill_latency = 360;
      expect_true(core_fill(0, line_e, 2, 1'b1), "register handover: could not start the fill of E");
      while (Checks::acknowledged_at(0, line_e) == NEVER && !stopped()) tick();
      void'(port_read(3, line_e));
      deadline = cycle + 1000;
      while (!(core0_snp_valid && core0_snp_ready && core0_snp_addr == line_e) && cycle < deadline) tick();
      repeat (offset) tick();
      read_f = port_read(3, line_f);
      drain(3000);
      u_core0.fill_latency = 6;
    endtask

    static task register_handovers();
      set_update_mode(4'h0);
      for (int offset = 2; offset < 7 && !stopped(); offset++) register_handover(12 + offset, offset);
    endtask

    static task run_data();
      watchdog = 60000;
      start_block();
      u_memory.latency = 10;
      u_memory.latency_jitter = 20;
      answers_end_together();
      full_burst();
      sparse_last_beat();
      cancel_cases();
      stale_tags();
      update_cases();
      close_then_request();
      w_lag_sweep();
      error_cases();
      exclusive_cases();
      full_before_lookup();
      register_handovers();
      final_checks();
    endtask

  endclass

  class FlowRun extends Steps;
    // ------------------------------------------------------------------
    // flow cases: slow W streams, writes without data, and sustained streams

    // L1: a 256-beat write whose first beats come every 150 cycles, other ports busy, both cores missing
    // every 20 cycles. An event whose line no DMA operation touches is acknowledged within 64 cycles.
    static task slow_stream();
      int limit = 64;
      longint deadline;
      int next = 0;
      make_pool(2, 3);
      set_update_mode(4'h3);
      u_core0.max_ack_delay = 0;
      u_core1.max_ack_delay = 0;
      void'(u_port0.slow_write(32'h0070_0010, 255, 150, 12));
      configure_ports(8, 60, 0, 1'b0);
      u_port1.random_traffic = 1'b1;
      u_port2.random_traffic = 1'b1;
      deadline = cycle + 2400;
      while (cycle < deadline && !stopped()) begin
        line_t line = directed_line(10 + next / 256, next % 256, next % 2);
        if (next % 2 == 0) void'(core_fill(0, line, 3, 1'b0));
        else void'(core_fill(1, line, 3, 1'b0));
        next++;
        repeat (20) tick();
      end
      drain(6000);
      expect_true(u_core0.max_ack_delay <= limit && u_core1.max_ack_delay <= limit,
        $sformatf("slow stream: acknowledgements took up to %0d and %0d cycles, bound %0d", u_core0.max_ack_delay,
          u_core1.max_ack_delay, limit));
    endtask

    // Writes whose W data is held back must not stop reads, nor the cores' answers.
    static task dataless_writes();
      longint deadline;
      int answered;
      set_update_mode(4'h0);
      for (int index = 0; index < 32; index++)
        prepare_line(index % 2, directed_line(12, index, 0), 0, 1'b1, 1'b1);
      for (int index = 0; index < 24; index++) void'(port_write(index % 4, directed_line(12, index, 0), 40, 700));
      repeat (40) tick();
      answered = u_port0.reads_answered + u_port1.reads_answered + u_port2.reads_answered + u_port3.reads_answered;
      for (int index = 24; index < 32; index++) void'(port_read(index % 4, directed_line(12, index, 0)));
      deadline = cycle + 400;
      while (u_port0.reads_answered + u_port1.reads_answered + u_port2.reads_answered + u_port3.reads_answered < answered + 8
             && cycle < deadline) tick();
      expect_true(cycle < deadline, "reads waited behind writes whose W data had not come");
      drain(4000);
    endtask

    // Reads from all ports over lines that no core holds, against memory answering in 160 cycles.
    static task read_stream();
      int issued[4] = '{0, 0, 0, 0};
      int reads_before = 0;
      longint stalls_before = 0;
      int lines_read;
      int window = 2000;
      int goal = (ORDER_ENTRIES * 1000 / 160 < 500) ? ORDER_ENTRIES * 1000 / 160 : 500;
      longint start = cycle;
      u_memory.latency = 160;
      u_memory.latency_jitter = 0;
      while (cycle < start + 400 + window && !stopped()) begin
        for (int port = 0; port < 4; port++) begin
          if (port_outstanding(port) < 48) begin
            void'(port_read(port, {19'h05000 + 19'(port), 8'(issued[port])} + 27'(issued[port] / 256 * 1024)));
            issued[port]++;
          end
        end
        tick();
        if (cycle == start + 400) begin
          reads_before = u_memory.reads;
          stalls_before = ar_stalls;
        end
      end
      lines_read = u_memory.reads - reads_before;
      $display("read stream: %0d lines per kilocycle, %0d memory reads at most in flight, ARs waited %0d port cycles",
        lines_read * 1000 / window, u_memory.max_in_flight, ar_stalls - stalls_before);
      expect_true(lines_read * 1000 / window >= goal, $sformatf("read stream: %0d lines per kilocycle, goal %0d",
        lines_read * 1000 / window, goal));
      drain(4000);
      u_memory.latency = 10;
    endtask

    // The workload in invalidate mode, over fewer lines.
    static task invalidate_stream();
      int lines_written;
      longint window_start;
      set_update_mode(4'h0);
      u_memory.latency = 160;
      u_memory.latency_jitter = 0;
      fill_dirty(3, 256);
      stream_writes(400, 1000, lines_written, window_start);
      $display("invalidate stream: %0d lines per kilocycle", lines_written * 1000 / 1000);
      drain(6000);
    endtask

    static task run_flow();
      watchdog = 60000;
      start_block();
      u_memory.latency = 10;
      u_memory.latency_jitter = 10;
      slow_stream();
      dataless_writes();
      read_stream();
      invalidate_stream();
      final_checks();
    endtask

  endclass

  // ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // resets: each alone in mid-traffic, together, and in each cycle of a setting's transfer

  // slack allowed between the opening after a reset and the first access taken
  localparam int OPEN_SLACK = 8;

  class ResetRun extends Checks;
    static task traffic_for(int cycles);
      start_traffic();
      random_cores(30);
      repeat (cycles) tick();
    endtask

    // rst_sys_n in mid-traffic. Registers are read and written while the reset is low and while the tags are
    // cleared, a request of every kind waits from the first cycle after the release, and the setting written
    // during the reset is in force afterwards.
    static task system_reset_alone();
      bit [3:0] value = 4'(random_below(16));
      bit [31:0] data;
      fork
        pulse_resets(1'b1, 1'b0);
        begin
          wait (rst_sys_n == 1'b0);
          ahb_write(REG_IRQ_ENABLE, 32'h4);
        end
      join
      clear_taken();
      void'(u_port0.read({pool_line(), 5'd0}, 3, 3, 2'b01));
      void'(u_port1.write({pool_line(), 5'd0}, 3, 3, 2'b01, 20));
      void'(u_core0.start_fill(directed_line(28, 1, 0), 0, 1'b1));
      void'(u_core1.start_fill(directed_line(28, 2, 0), 4, 1'b0));
      repeat (6) @(posedge hclk);
      ahb_expect(REG_STATUS, 32'h1 << STATUS_DMA_IDLE, (32'h1 << STATUS_DMA_IDLE) | 32'h1);
      mode_change(value, cycle, open_at);
      ahb_write(REG_CTRL, {28'd0, value});
      ahb_expect(REG_CTRL, {28'd0, value});
      ahb_expect(REG_IRQ_ENABLE, 32'h4);
      while (cycle < open_at + OPEN_SLACK + 2) tick();
      expect_taken("rst_sys_n: first AW or AR", first_address_taken(), open_at, OPEN_SLACK);
      expect_taken("rst_sys_n: core 0's first event", u_core0.event_taken, open_at, OPEN_SLACK);
      expect_taken("rst_sys_n: core 1's first event", u_core1.event_taken, open_at, OPEN_SLACK);
      repeat (4) @(posedge hclk);
      ahb_read(REG_STATUS, data);
      expect_true(data[STATUS_READY], $sformatf("rst_sys_n: STATUS %08h does not show READY after the clear", data));
    endtask

    // hresetn in mid-traffic: traffic goes on, the settings go back to their reset values, and a register
    // access in the first hclk cycle after the release completes.
    static task register_reset_alone();
      int tickets[3];
      bit [31:0] data;
      ahb_write(REG_IRQ_ENABLE, 32'h7);
      wait (ahb_requests.size() == 0 && ahb_completed == ahb_issued);
      pulse_resets(1'b0, 1'b1);
      tickets[0] = ahb_post(1'b0, REG_CTRL);
      tickets[1] = ahb_post(1'b1, REG_IRQ_ENABLE, 3'd2, 32'h2);
      tickets[2] = ahb_post(1'b0, REG_IRQ_ENABLE);
      ahb_collect(tickets[0], data);
      expect_true(data == 0, $sformatf("hresetn: CTRL reads %08h in the first cycle after the release", data));
      ahb_collect(tickets[1], data);
      ahb_collect(tickets[2], data);
      expect_true(data == 32'h2, $sformatf("hresetn: IRQ_ENABLE reads %08h after a write in the first cycles", data));
      expect_true(irq === 1'b0, "hresetn: irq is not low after the reset");
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      ahb_write(REG_IRQ_STATUS, 32'h7);
    endtask

    // Both resets at once, at a random point of random traffic.
    static task resets_together();
      clear_taken();
      pulse_resets(1'b1, 1'b1);
      void'(u_port2.read({pool_line(), 5'd0}, 0, 3, 2'b01));
      void'(u_core1.start_fill(directed_line(28, 3, 0), 1, 1'b1));
      @(posedge hclk);
      #(hclk_period / 4.0);
      ahb_expect(REG_CTRL, 32'h0);
      while (cycle < open_at + OPEN_SLACK + 2) tick();
      expect_taken("both resets: first AW or AR", first_address_taken(), open_at, OPEN_SLACK);
      expect_taken("both resets: core 1's first event", u_core1.event_taken, open_at, OPEN_SLACK);
    endtask

    // A reset in each cycle of a CTRL write's transfer to clk_sys. After rst_sys_n the written value is in
    // force; after hresetn the reset value is.
    static task reset_during_setting(bit system, int group);
      bit [3:0] current = 4'h0;
      stop_traffic();
      drain(4000);
      for (int offset = 0; offset < 18 && !stopped(); offset++) begin
        bit [3:0] value = 4'(random_below(15)) + 4'd1;
        if (value == current) value = ~value;
        mode_change(value, cycle, cycle + setting_cycles() + 2);
        ahb_write(REG_CTRL, {28'd0, value});
        repeat (offset) tick();
        pulse_resets(system, !system);
        if (system) begin
          wait_open();
          current = value;
        end else begin
          current = 4'h0;
        end
        ahb_expect(REG_CTRL, {28'd0, current});
        wait_setting();
        repeat (4) @(posedge hclk);
        ahb_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_SYNC_BUSY);
        probe_modes(group, offset);
      end
    endtask

    // Single-beat answers of both cores in one cycle are forwarded in turn, starting with core 0 after rst_sys_n.
    // Core 0 answers alone before the reset, so a turn that outlived the reset would start with core 1. The two
    // reads are held until both snoops are taken in one cycle, and the one forwarded first reaches memory first.
    static task answer_turns();
      line_t alone = directed_line(29, 1, 0);
      line_t lines[2] = '{directed_line(29, 2, 0), directed_line(29, 3, 0)};
      stop_traffic();
      drain(4000);
      configure_cores(4, 1'b0, 100, 0);
      prepare_line(0, alone, 0, 1'b1, 1'b0);
      void'(port_read(0, alone));
      drain(1000);
      pulse_resets(1'b1, 1'b0);
      wait_open();
      prepare_line(0, lines[0], 0, 1'b1, 1'b0);
      prepare_line(1, lines[1], 0, 1'b1, 1'b0);
      u_core0.stall_snoops_until = cycle + 30;
      u_core1.stall_snoops_until = cycle + 30;
      memory_read_lines.delete();
      void'(port_read(0, lines[0]));
      void'(port_read(1, lines[1]));
      drain(1000);
      expect_true(memory_read_lines.size() == 2 && memory_read_lines[0] == lines[0] && memory_read_lines[1] == lines[1],
        $sformatf("answer turns: memory reads of %p after tied answers, expected core 0's line %s first",
          memory_read_lines, line_name(lines[0])));
      configure_cores(4, 1'b1, 80, 10);
    endtask

    static task run_reset();
      watchdog = 80000;
      start_block();
      make_pool(3, 4);
      u_memory.latency = 6;
      u_memory.latency_jitter = 30;
      configure_cores(4, 1'b1, 80, 10);
      configure_ports(6, 50, 10, 1'b1);
      set_update_mode(4'(random_ctrl()));
      traffic_for(500);
      system_reset_alone();
      traffic_for(400);
      register_reset_alone();
      traffic_for(100 + random_below(500));
      resets_together();
      traffic_for(400);
      reset_during_setting(1'b1, 20);
      reset_during_setting(1'b0, 21);
      answer_turns();
      final_checks();
    endtask
  endclass

  // ------------------------------------------------------------------
  // standby: entry and exit under traffic, with both cores presenting an event in every cycle

  // cycles from pwr_good to the clamps opening: synchronizer, 16 cycles, 16 clocked reset cycles, 4 more
  localparam int CLAMP_OPEN_CYCLES = 36;

  // both cores' event valid over the last 21 cycles, to show that events met the clamp edges
  bit [20:0] event_history = '0;

  always @(posedge clk_sys) event_history <= {event_history[19:0], core0_evt_valid && core1_evt_valid};

  class StandbyRun extends Checks;
    static task expect_events_around(string moment);
      repeat (10) tick();
      expect_true(event_history == '1, $sformatf("standby: the cores did not present an event in every cycle from 10 before to 10 after the %s (%b)",
        moment, event_history));
    endtask

    static task standby_cycle(bit withdraw_by_reset);
      longint off_at;
      longint good_at;
      longint deadline;
      int acks_before;
      bit [31:0] data;
      ahb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_POWER_DONE);
      ahb_write(REG_POWER, 32'h1);
      ahb_expect(REG_POWER, 32'h1);
      repeat (setting_cycles()) tick();
      dma_quiesced = 1'b1;

      // entry: bursts taken before the quiesce finish, then the side goes off
      deadline = cycle + 3000;
      while (pwr_sw_en && cycle < deadline) tick();
      if (pwr_sw_en) begin
        fail($sformatf("standby: pwr_sw_en still high 3000 cycles after the request (taken bursts open %0d, memory idle %0d); %s; %s; %s; %s",
          bursts_open(), u_memory.idle(), u_port0.describe(), u_port1.describe(), u_port2.describe(), u_port3.describe()));
        return;
      end
      dma_clamped = 1'b1;
      off_at = cycle;
      expect_true(!bursts_open(), "standby: the DMA side was switched off with a taken burst unfinished");
      expect_true(u_memory.idle(), "standby: the DMA side was switched off with a memory transaction unfinished");
      fork
        expect_events_around("clamp at entry");
      join_none
      repeat (8) @(posedge hclk);
      ahb_read(REG_STATUS, data);
      expect_true(data[4:0] == 5'b00111, $sformatf("standby: STATUS %08h while off, expected READY, DMA_OFF and DMA_IDLE", data));
      ahb_expect(REG_IRQ_STATUS, 32'h1 << IRQ_POWER_DONE, 32'h7);
      expect_true(irq === 1'b1, "standby: irq is not high with POWER_DONE enabled");
      ahb_write(REG_IRQ_STATUS, 32'h1 << IRQ_POWER_DONE);
      @(posedge hclk);
      #(hclk_period / 4.0);
      expect_true(irq === 1'b0, "standby: irq stays high after POWER_DONE was cleared");

      // off, with core events served
      acks_before = u_core0.acks_received + u_core1.acks_received;
      repeat (150 + random_below(150)) tick();
      expect_true(u_core0.acks_received + u_core1.acks_received > acks_before + 40,
        "standby: core events were not served while the DMA side was off");

      // exit
      clear_taken();
      if (withdraw_by_reset) pulse_resets(1'b0, 1'b1);
      else ahb_write(REG_POWER, 32'h0);
      while (!pwr_good) tick();
      good_at = cycle;
      while (cycle < good_at + CLAMP_OPEN_CYCLES) tick();
      dma_clamped = 1'b0;
      dma_quiesced = 1'b0;
      clamps_opening = 1'b1;
      while (first_address_taken() == NEVER && cycle < good_at + CLAMP_OPEN_CYCLES + 40) tick();
      clamps_opening = 1'b0;
      expect_taken("standby exit: first AW or AR", first_address_taken(), good_at + CLAMP_OPEN_CYCLES, 16);
      fork
        expect_events_around("clamp opening at exit");
      join_none
      repeat (8) @(posedge hclk);
      ahb_read(REG_STATUS, data);
      expect_true(data[STATUS_DMA_OFF] == 1'b0 && data[STATUS_PWR_GOOD] == 1'b1,
        $sformatf("standby: STATUS %08h after the exit", data));
      ahb_expect(REG_IRQ_STATUS, 32'h1 << IRQ_POWER_DONE, 32'h1 << IRQ_POWER_DONE);
      ahb_expect(REG_POWER, 32'h0);
      ahb_write(REG_IRQ_STATUS, 32'h7);
    endtask

    static task run_standby();
      watchdog = 40000;
      start_block();
      make_pool(3, 4);
      u_memory.latency = 8;
      u_memory.latency_jitter = 24;
      configure_cores(4, 1'b1, 90, 0);
      configure_ports(8, 50, 10, 1'b1);
      u_core0.fill_latency = 2;
      u_core1.fill_latency = 2;
      u_core0.writeback_latency = 3;
      u_core1.writeback_latency = 3;
      for (int index = 0; index < 8; index++) begin
        u_core0.stream_lines.push_back(directed_line(22, 100 + index, 0));
        u_core1.stream_lines.push_back(directed_line(22, 100 + index, 1));
      end
      u_core0.event_stream = 1'b1;
      u_core1.event_stream = 1'b1;
      random_cores(40);
      set_update_mode(4'(random_ctrl()));
      start_traffic();
      repeat (400) tick();
      standby_cycle(1'b0);
      repeat (300 + random_below(300)) tick();
      standby_cycle(1'b1);
      repeat (300) tick();
      final_checks();
    endtask
  endclass

  // ------------------------------------------------------------------
  // registers: every register of the map, its reset value, access sizes, and its effect

  class RegisterRun extends Checks;
    static task expect_all(bit [31:0] ctrl, bit [31:0] enable);
      ahb_expect(REG_ID, 32'h4653_0001);
      ahb_expect(REG_CTRL, ctrl);
      ahb_expect(REG_POWER, 32'h0);
      ahb_expect(REG_STATUS, 32'h0000_000d);
      ahb_expect(REG_IRQ_STATUS, 32'h0);
      ahb_expect(REG_IRQ_ENABLE, enable);
      ahb_expect(REG_PARITY_INFO, 32'h0);
      ahb_expect(12'h01c, 32'h0);
      ahb_expect(12'h020, 32'h0);
      ahb_expect(12'h400, 32'h0);
      ahb_expect(12'hffc, 32'h0);
    endtask

    static task expect_irq(bit level, string when);
      repeat (2) @(posedge hclk);
      #(hclk_period / 4.0);
      expect_true(irq === level, $sformatf("registers: irq %b %s, expected %b", irq, when, level));
    endtask

    // Transfers queued in one cycle go back to back on the bus.
    static task back_to_back();
      int tickets[4];
      bit [31:0] data[4];
      mode_change(4'h3, cycle, cycle + setting_cycles() + 4);
      tickets[0] = ahb_post(1'b1, REG_CTRL, 3'd2, 32'h3);
      tickets[1] = ahb_post(1'b0, REG_CTRL);
      tickets[2] = ahb_post(1'b0, REG_STATUS);
      tickets[3] = ahb_post(1'b1, REG_IRQ_ENABLE, 3'd2, 32'h6);
      foreach (tickets[i]) ahb_collect(tickets[i], data[i]);
      expect_true(data[1] == 32'h3, $sformatf("registers: CTRL reads %08h right after a write of 3", data[1]));
      expect_true(data[2][STATUS_SYNC_BUSY], $sformatf("registers: STATUS %08h right after a CTRL write shows no SYNC_BUSY", data[2]));
      tickets[0] = ahb_post(1'b0, REG_IRQ_ENABLE);
      tickets[1] = ahb_post(1'b0, REG_ID);
      tickets[2] = ahb_post(1'b0, REG_CTRL);
      foreach (tickets[i]) if (i < 3) ahb_collect(tickets[i], data[i]);
      expect_true(data[0] == 32'h6 && data[1] == 32'h4653_0001 && data[2] == 32'h3,
        $sformatf("registers: back-to-back reads give %08h %08h %08h", data[0], data[1], data[2]));
      wait_setting();
      repeat (4) @(posedge hclk);
      ahb_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_SYNC_BUSY);
    endtask

    // Byte and halfword writes change only the bytes they cover; IDLE and BUSY transfers and transfers
    // without HSEL change nothing.
    static task sizes_and_idle();
      ahb_write(REG_CTRL, 32'hf);
      ahb_write(REG_CTRL + 12'd1, 32'h0000_0000, 3'd0);
      ahb_expect(REG_CTRL, 32'hf);
      ahb_write(REG_CTRL, 32'hffff_ffa6, 3'd0);
      ahb_expect(REG_CTRL, 32'h6);
      ahb_write(REG_CTRL + 12'd2, 32'h0000_0000, 3'd1);
      ahb_expect(REG_CTRL, 32'h6);
      ahb_write(REG_CTRL, 32'h0000_fff9, 3'd1);
      ahb_expect(REG_CTRL, 32'h9);
      ahb_write(REG_IRQ_ENABLE + 12'd1, 32'hffff_ffff, 3'd0);
      ahb_expect(REG_IRQ_ENABLE, 32'h6);
      ahb_write(REG_IRQ_ENABLE, 32'h0000_0001, 3'd0);
      ahb_expect(REG_IRQ_ENABLE, 32'h1);
      void'(ahb_post(1'b1, REG_CTRL, 3'd2, 32'h0, 1'b1, 2'b00));
      void'(ahb_post(1'b1, REG_CTRL, 3'd2, 32'h0, 1'b1, 2'b01));
      void'(ahb_post(1'b1, REG_CTRL, 3'd2, 32'h0, 1'b0, 2'b10));
      void'(ahb_post(1'b1, REG_IRQ_ENABLE, 3'd2, 32'h0, 1'b0, 2'b10));
      ahb_expect(REG_CTRL, 32'h9);
      ahb_expect(REG_IRQ_ENABLE, 32'h1);
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      ahb_write(REG_CTRL, 32'h0);
    endtask

    // IRQ_STATUS is set by a memory error and cleared by writing ones; irq follows the enabled bits.
    static task interrupts();
      line_t line = directed_line(23, 10, 0);
      bit [31:0] data;
      ahb_write(REG_IRQ_STATUS, 32'hffff_ffff);
      ahb_expect(REG_IRQ_STATUS, 32'h0);
      u_memory.error_lines[line] = 1'b1;
      void'(port_write(2, line, 0));
      drain(2000);
      u_memory.error_lines.delete();
      repeat (4) @(posedge hclk);
      ahb_expect(REG_IRQ_STATUS, 32'h1 << IRQ_MEM_ERROR);
      expect_irq(1'b0, "with no bit enabled");
      ahb_write(REG_IRQ_ENABLE, 32'h5);
      expect_irq(1'b0, "with only PARITY and POWER_DONE enabled");
      ahb_write(REG_IRQ_ENABLE, 32'h2);
      expect_irq(1'b1, "with MEM_ERROR set and enabled");
      ahb_write(REG_IRQ_STATUS, 32'h5);
      ahb_expect(REG_IRQ_STATUS, 32'h1 << IRQ_MEM_ERROR);
      expect_irq(1'b1, "after writing ones to other bits");
      ahb_write(REG_IRQ_STATUS, 32'h1 << IRQ_MEM_ERROR);
      ahb_expect(REG_IRQ_STATUS, 32'h0);
      expect_irq(1'b0, "after MEM_ERROR was cleared");
      ahb_write(REG_IRQ_ENABLE, 32'h0);
    endtask

    // Each port's UPDATE_MODE bit decides its closes.
    static task modes();
      bit [3:0] values[4] = '{4'h5, 4'ha, 4'h3, 4'hc};
      foreach (values[i]) begin
        set_update_mode(values[i]);
        ahb_expect(REG_CTRL, {28'd0, values[i]});
        probe_modes(24, 20 + i);
      end
    endtask

    static task run_registers();
      watchdog = 30000;
      start_block();
      u_memory.latency = 6;
      u_memory.latency_jitter = 0;
      expect_all(32'h0, 32'h0);
      expect_true(irq === 1'b0, "registers: irq is not low after reset");
      ahb_write(REG_ID, 32'hffff_ffff);
      ahb_write(REG_STATUS, 32'hffff_ffff);
      ahb_write(REG_PARITY_INFO, 32'hffff_ffff);
      ahb_write(12'h01c, 32'hffff_ffff);
      ahb_write(12'hffc, 32'hffff_ffff);
      ahb_write(REG_POWER, 32'hffff_fffe);
      mode_change(4'hf, cycle, cycle + setting_cycles() + 2);
      ahb_write(REG_CTRL, 32'hffff_ffff);
      ahb_write(REG_IRQ_ENABLE, 32'hffff_ffff);
      wait_setting();
      repeat (4) @(posedge hclk);
      expect_all(32'hf, 32'h7);
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      set_update_mode(4'h0);
      back_to_back();
      sizes_and_idle();
      set_update_mode(4'h0);
      interrupts();
      modes();
      final_checks();
    endtask
  endclass

  // ------------------------------------------------------------------
  // replays of the protocol models' counterexamples (tests/cases/model)

  class ModelRun extends Checks;
    // completion_during_lookup: a fill-done arrives while a read's lookup of its line is in flight. The DMA
    // read is swept over the cycles around the fill, and must always go to memory and return.
    static task completion_during_lookup();
      set_update_mode(4'h0);
      u_memory.latency = 6;
      u_memory.latency_jitter = 0;
      for (int offset = 0; offset < 12 && !stopped(); offset++) begin
        line_t line_a = directed_line(25, offset, 0);
        line_t line_b = directed_line(25, offset, 1);
        DmaBurst read_a;
        u_core0.fill_latency = offset % 4;
        void'(u_port0.read({line_b, 5'd0}, 3, 3, 2'b01));
        void'(core_fill(0, line_a, 0, 1'b0));
        repeat (offset / 4) tick();
        read_a = u_port0.read({line_a, 5'd0}, 3, 3, 2'b01);
        drain(400);
        expect_true(read_a.finished != NEVER, $sformatf("completion during lookup, offset %0d: read A never returned", offset));
        expect_true(kinds_seen(0, line_a) == 0, $sformatf("completion during lookup, offset %0d: core 0 was snooped for A", offset));
      end
      u_core0.fill_latency = 6;
    endtask

    // copy_engine_same_line: the write's W data waits for the read of the same line; both cores fill the line.
    static task copy_engine_same_line();
      line_t line = directed_line(25, 40, 0);
      DmaBurst read_a;
      DmaBurst write_a;
      bit [7:0] strobes[$] = '{8'hff, 8'hff};
      set_update_mode(4'h0);
      u_memory.latency = 20;
      write_a = u_port0.make_burst(1'b1, {line, 5'd0}, 1, 3, 2'b01);
      foreach (strobes[i]) begin
        write_a.wdata.push_back(random64());
        write_a.wstrb.push_back(strobes[i]);
      end
      read_a = u_port0.read({line, 5'd0}, 3, 3, 2'b01);
      void'(u_port0.queue_write(write_a, 0, 0, read_a));
      repeat (6) tick();
      void'(core_fill(0, line, 0, 1'b0));
      void'(core_fill(1, line, 0, 1'b0));
      drain(1500);
      expect_true(read_a.finished != NEVER && write_a.finished != NEVER, "copy engine on one line: a burst did not finish");
      expect_true(read_a.finished < write_a.finished, "copy engine on one line: the write finished before the read");
      expect_true(acknowledged_at(0, line) > write_a.data_sent && acknowledged_at(1, line) > write_a.data_sent,
        $sformatf("copy engine on one line: fills acknowledged at %0d and %0d, before the write's last W beat at %0d",
          acknowledged_at(0, line), acknowledged_at(1, line), write_a.data_sent));
      u_memory.latency = 6;
    endtask

    // event_check_window: FILL_OWNED right behind a read of its line. Either the fill goes first and the read
    // snoops core 0, or the fill waits until the read has returned.
    static task event_check_window();
      set_update_mode(4'h0);
      for (int offset = 0; offset < 8 && !stopped(); offset++) begin
        line_t line_a = directed_line(26, offset, 0);
        line_t line_b = directed_line(26, offset, 1);
        bit [7:0] seen;
        DmaBurst read_a;
        void'(u_port0.read({line_b, 5'd0}, 0, 3, 2'b01));
        tick();
        read_a = u_port0.read({line_a, 5'd0}, 0, 3, 2'b01);
        repeat (offset) tick();
        void'(core_fill(0, line_a, 0, 1'b1));
        drain(600);
        seen = kinds_seen(0, line_a);
        expect_true(seen[SNP_READ] || acknowledged_at(0, line_a) > read_a.finished,
          $sformatf("event check window, offset %0d: FILL_OWNED acknowledged at %0d, before read A returned at %0d without snooping core 0",
            offset, acknowledged_at(0, line_a), read_a.finished));
      end
    endtask

    // hold_data_partial_beats: a partial write whose beats are all in still asks the owning core for its data.
    static task hold_data_partial_beats();
      line_t line = directed_line(27, 1, 0);
      bit [7:0] seen;
      DmaBurst read_a;
      DmaBurst write_a;
      set_update_mode(4'h0);
      prepare_line(0, line, 0, 1'b1, 1'b1);
      write_a = u_port0.make_burst(1'b1, {line, 5'd0}, 1, 3, 2'b01);
      write_a.wdata = '{random64(), random64()};
      write_a.wstrb = '{8'hff, 8'hff};
      read_a = u_port0.read({line, 5'd0}, 3, 3, 2'b01);
      void'(u_port0.queue_write(write_a, 0, 0, read_a));
      drain(1500);
      seen = kinds_seen(0, line);
      expect_true(seen[SNP_HOLD_DATA] && !seen[SNP_HOLD],
        $sformatf("partial beats: core 0 saw messages %b for A, expected HOLD_DATA and no HOLD", seen));
      expect_true(seen[SNP_CLOSE_INVALIDATE], "partial beats: no CLOSE_INVALIDATE for A");
      expect_true(write_a.finished != NEVER, "partial beats: the write did not finish");
    endtask

    // read_answer_then_store: a read that both cores' tags show owned, answered HIT by core 0, which stores
    // right after, returns the line from memory as the DMA wrote it.
    static task read_answer_then_store();
      line_t line = directed_line(27, 2, 0);
      DmaBurst read_a;
      bit [255:0] written;
      set_update_mode(4'h0);
      prepare_line(1, line, 0, 1'b1, 1'b0);
      void'(port_write(0, line, 0));
      drain(1000);
      written = memory_line(line);
      prepare_line(0, line, 0, 1'b1, 1'b0);
      u_core0.response_latency = 2;
      u_core1.response_latency = 12;
      u_core0.store_after_answer = 1'b1;
      read_a = u_port1.read({line, 5'd0}, 3, 3, 2'b01);
      drain(1000);
      u_core0.store_after_answer = 1'b0;
      u_core0.response_latency = 4;
      u_core1.response_latency = 4;
      expect_true(kinds_seen(0, line) & kinds_seen(1, line) & (8'd1 << SNP_READ),
        "read then store: the read did not snoop both cores");
      expect_true(read_a.ops[0].read_data == written,
        $sformatf("read then store: read returned %h, memory held %h", read_a.ops[0].read_data, written));
      expect_true(coherent_value(line) != written, "read then store: core 0 did not store after its answer");
    endtask

    static task run_model();
      watchdog = 30000;
      start_block();
      configure_cores(4, 1'b0, 100, 0);
      completion_during_lookup();
      copy_engine_same_line();
      event_check_window();
      hold_data_partial_beats();
      read_answer_then_store();
      final_checks();
    endtask
  endclass

  // ------------------------------------------------------------------
  // polling: masters keep two bursts of a line outstanding while a core's event of that line waits

  // A master that keeps two bursts outstanding, over its lines in turn, and presents the next one as soon as one has
  // finished. Its bursts finish in the order it presents them.
  class Poller;
    int port;
    bit write;
    line_t lines[$];
    DmaBurst bursts[$];
    bit running = 1'b1;
    int first_open = 0;

    function new(int port, bit write, line_t lines[$]);
      this.port = port;
      this.write = write;
      this.lines = lines;
    endfunction

    function void step();
      while (first_open < bursts.size() && bursts[first_open].finished != NEVER) first_open++;
      while (running && bursts.size() - first_open < 2) begin
        line_t line = lines[bursts.size() % lines.size()];
        bursts.push_back(write ? Steps::port_write(port, line, 40) : Steps::port_read(port, line));
      end
    endfunction

    function Poller again();
      Poller copy = new(port, write, lines);
      return copy;
    endfunction
  endclass

  // A burst taken up to this many cycles after a core's event may still be looked up ahead of it.
  localparam int EVENT_REACH = 1;
  // An event is acknowledged at most this many cycles after the last R beat of a read, or the B response of a write,
  // looked up ahead of it, or after its own handshake where there is none.
  localparam int READ_SETTLE = 9;
  localparam int WRITE_SETTLE = 4;

  class PollingRun extends Checks;
    // the mailbox line 0x5008_4440 and a second line in the next set
    static line_t mailbox = 27'h280_4222;
    static line_t second = 27'h280_4223;

    static function string event_name(bit [2:0] kind);
      case (kind)
        EVT_FILL_SHARED: return "FILL_SHARED";
        EVT_FILL_OWNED: return "FILL_OWNED";
        EVT_UPGRADE: return "UPGRADE";
        EVT_EVICT: return "EVICT";
        default: return "WRITEBACK";
      endcase
    endfunction

    static function bit [255:0] flag_of(int core);
      return {224'd0, 32'hf1a6_0000 | 32'(core)};
    endfunction

    static function bit has_flag(DmaBurst burst, int core);
      return burst.ops[0].read_data[31:0] == flag_of(core)[31:0];
    endfunction

    static task run_pollers(Poller pollers[$], longint end_cycle);
      while (cycle < end_cycle && !stopped()) begin
        foreach (pollers[i]) pollers[i].step();
        tick();
      end
    endtask

    // An owning core is done once it has stored its flag, which it tries in every cycle from the acknowledgement on.
    // Other events are done when their fill or write-back completes.
    static function bit event_done(int core, line_t line, bit [2:0] kind, int way, int done_before);
      if (kind inside {EVT_FILL_OWNED, EVT_UPGRADE}) begin
        if (core == 0) return u_core0.way_dirty[line[7:0]][way] || u_core0.store(line, flag_of(0), 32'h0000_000f);
        return u_core1.way_dirty[line[7:0]][way] || u_core1.store(line, flag_of(1), 32'h0000_000f);
      end
      if (core == 0) return u_core0.fills_done + u_core0.writebacks_done != done_before;
      return u_core1.fills_done + u_core1.writebacks_done != done_before;
    endfunction

    // From reset the pollers run, and at cycle 200 of their stream each core of the list presents its event of its
    // line. Each core that gains ownership then stores its flag into the line, and the pollers go on for 600 cycles
    // after the last event is done. Returns the cycle of each event's handshake and acknowledgement, and the cycle
    // from which the stream after the events is measured.
    static task events_in_stream(string name, Poller pollers[$], int cores[$], line_t lines[$], bit [2:0] kinds[$],
                                 int ways[$], output longint accepted[2], output longint acknowledged[2],
                                 output longint start, output longint after);
      longint acknowledged_before[2];
      int done_before[2];
      longint deadline;
      bit waiting;
      start = cycle;
      accepted = '{NEVER, NEVER};
      acknowledged = '{NEVER, NEVER};
      run_pollers(pollers, start + 200);
      clear_taken();
      foreach (cores[i]) begin
        int core = cores[i];
        acknowledged_before[core] = acknowledged_at(core, lines[i]);
        done_before[core] = (core == 0) ? u_core0.fills_done + u_core0.writebacks_done
                                        : u_core1.fills_done + u_core1.writebacks_done;
        case (kinds[i])
          EVT_FILL_SHARED, EVT_FILL_OWNED:
            expect_true(core_fill(core, lines[i], ways[i], kinds[i] == EVT_FILL_OWNED),
              $sformatf("%s: could not start the fill", name));
          EVT_UPGRADE: expect_true(core_upgrade(core, lines[i]), $sformatf("%s: could not start the upgrade", name));
          default: expect_true(core_evict(core, lines[i]), $sformatf("%s: could not start the write-back", name));
        endcase
      end

      // each event acknowledged and done
      deadline = cycle + 2000;
      do begin
        foreach (pollers[i]) pollers[i].step();
        tick();
        waiting = 1'b0;
        foreach (cores[i]) begin
          int core = cores[i];
          if (accepted[core] == NEVER) accepted[core] = (core == 0) ? u_core0.event_taken : u_core1.event_taken;
          if (acknowledged[core] == NEVER && acknowledged_at(core, lines[i]) != acknowledged_before[core])
            acknowledged[core] = acknowledged_at(core, lines[i]);
          if (acknowledged[core] == NEVER || !event_done(core, lines[i], kinds[i], ways[i], done_before[core]))
            waiting = 1'b1;
        end
      end while (waiting && cycle < deadline && !stopped());
      foreach (cores[i]) begin
        int core = cores[i];
        int served = 0;
        if (acknowledged[core] != NEVER) continue;
        foreach (pollers[p])
          foreach (pollers[p].bursts[b])
            if (pollers[p].bursts[b].ops[0].line == lines[i] && pollers[p].bursts[b].finished != NEVER
                && pollers[p].bursts[b].finished > accepted[core]) served++;
        fail($sformatf("%s: core %0d's %s of %s was not acknowledged within 2000 cycles of its handshake at cycle %0d, while %0d bursts of the line were served",
          name, core, event_name(kinds[i]), line_name(lines[i]), accepted[core] - start, served));
        return;
      end
      expect_true(!waiting, $sformatf("%s: an event was not done within 2000 cycles", name));
      after = cycle + 100;
      run_pollers(pollers, after + 500);
      foreach (pollers[i]) pollers[i].running = 1'b0;
      drain(2000);
    endtask

    // Every burst looked up ahead of the event was taken by its port no later than EVENT_REACH cycles after the
    // event's handshake, the event was acknowledged within the settling time of the last of them, and some bursts
    // came after it.
    static function void check_order(string name, DmaBurst bursts[$], bit ahead[$], longint start, longint accepted,
                                     longint acknowledged);
      longint due = accepted + READ_SETTLE;
      longint last_end = accepted;
      int later = 0;
      foreach (bursts[i]) begin
        if (!ahead[i]) begin
          later++;
          continue;
        end
        expect_true(bursts[i].accepted <= accepted + EVENT_REACH,
          $sformatf("%s: a burst taken at cycle %0d went ahead of the event taken at cycle %0d", name,
            bursts[i].accepted - start, accepted - start));
        if (bursts[i].finished > last_end) begin
          last_end = bursts[i].finished;
          due = last_end + (bursts[i].write ? WRITE_SETTLE : READ_SETTLE);
        end
      end
      $display("%s: event taken at cycle %0d, acknowledged %0d cycles later and %0d after the last of %0d bursts ahead of it",
        name, accepted - start, acknowledged - accepted, acknowledged - last_end, bursts.size() - later);
      expect_true(acknowledged <= due,
        $sformatf("%s: event acknowledged at cycle %0d, %0d cycles after the last burst looked up ahead of it finished",
          name, acknowledged - start, acknowledged - last_end));
      expect_true(later != 0, $sformatf("%s: no burst of the line came after the event", name));
    endfunction

    static function int finished_in(Poller pollers[$], longint from, longint to);
      int count = 0;
      foreach (pollers[p])
        foreach (pollers[p].bursts[b])
          if (pollers[p].bursts[b].finished != NEVER && pollers[p].bursts[b].finished >= from
              && pollers[p].bursts[b].finished < to) count++;
      return count;
    endfunction

    // Once the event is done, the stream must finish as many bursts in 500 cycles as the same stream started again
    // with no event, give or take one. The rate before the event is shown too, but the event may change who serves
    // the line.
    static task check_rate(string name, Poller pollers[$], longint start, longint after);
      Poller again[$];
      longint restart_at = cycle;
      int before_count = finished_in(pollers, start + 40, start + 200);
      int after_count = finished_in(pollers, after, after + 500);
      int again_count;
      foreach (pollers[i]) again.push_back(pollers[i].again());
      run_pollers(again, restart_at + 540);
      foreach (again[i]) again[i].running = 1'b0;
      drain(2000);
      again_count = finished_in(again, restart_at + 40, restart_at + 540);
      $display("%s: %0d bursts per kilocycle before the event, %0d after it and %0d in the same stream again", name,
        before_count * 1000 / 160, after_count * 2, again_count * 2);
      expect_true(after_count >= again_count - 1,
        $sformatf("%s: %0d bursts in 500 cycles once the event was done, against %0d in the same stream with no event",
          name, after_count, again_count));
    endtask

    static function void gather(Poller pollers[$], line_t line, output DmaBurst bursts[$]);
      bursts.delete();
      foreach (pollers[p])
        foreach (pollers[p].bursts[b])
          if (pollers[p].bursts[b].ops[0].line == line) bursts.push_back(pollers[p].bursts[b]);
    endfunction

    static task restart();
      pulse_resets(1'b1, 1'b0);
      wait_open();
    endtask

    // Where a core's snoop count tells how many bursts went ahead of the event, they are the single poller's first.
    static function void first_bursts(Poller poller, int count, output DmaBurst bursts[$], output bit ahead[$]);
      bursts = poller.bursts;
      ahead.delete();
      foreach (bursts[i]) ahead.push_back(i < count);
    endfunction

    static function void flagged_bursts(Poller pollers[$], line_t line, int core, output DmaBurst bursts[$],
                                        output bit ahead[$]);
      gather(pollers, line, bursts);
      ahead.delete();
      foreach (bursts[i]) ahead.push_back(!has_flag(bursts[i], core));
    endfunction

    // Port 0 reads the mailbox, and core 0 presents FILL_OWNED of it in way 2. Reads looked up after the fill snoop
    // core 0 and return its flag.
    static task read_poll();
      string name = "read poll";
      Poller poller = new(0, 1'b0, '{mailbox});
      DmaBurst bursts[$];
      bit ahead[$];
      longint accepted[2];
      longint acknowledged[2];
      longint start;
      longint after;
      restart();
      set_update_mode(4'h0);
      events_in_stream(name, '{poller}, '{0}, '{mailbox}, '{EVT_FILL_OWNED}, '{2}, accepted, acknowledged, start,
        after);
      if (stopped()) return;
      flagged_bursts('{poller}, mailbox, 0, bursts, ahead);
      check_order(name, bursts, ahead, start, accepted[0], acknowledged[0]);
      check_rate(name, '{poller}, start, after);
    endtask

    // Core 0 holds the mailbox shared, port 0 writes it in update mode, which leaves the core its copy, and core 0
    // presents UPGRADE. Writes looked up before the upgrade hold the core with HOLD, later ones with HOLD_DATA, and
    // those after the flag merge it.
    static task write_poll();
      string name = "write poll";
      Poller poller = new(0, 1'b1, '{mailbox});
      DmaBurst bursts[$];
      bit ahead[$];
      longint accepted[2];
      longint acknowledged[2];
      longint start;
      longint after;
      int holds;
      restart();
      set_update_mode(4'h1);
      prepare_line(0, mailbox, 2, 1'b0, 1'b0);
      holds = snoops_of(mailbox, 0, SNP_HOLD);
      events_in_stream(name, '{poller}, '{0}, '{mailbox}, '{EVT_UPGRADE}, '{2}, accepted, acknowledged, start, after);
      if (stopped()) return;
      first_bursts(poller, snoops_of(mailbox, 0, SNP_HOLD) - holds, bursts, ahead);
      check_order(name, bursts, ahead, start, accepted[0], acknowledged[0]);
      expect_true(snoops_of(mailbox, 0, SNP_HOLD_DATA) != 0,
        $sformatf("%s: no write held core 0 with HOLD_DATA", name));
      check_rate(name, '{poller}, start, after);
    endtask

    // Ports 1 to 3 read the mailbox, and core 1 presents FILL_OWNED of it in way 3.
    static task ports_poll();
      string name = "three ports poll";
      Poller pollers[$];
      DmaBurst bursts[$];
      bit ahead[$];
      longint accepted[2];
      longint acknowledged[2];
      longint start;
      longint after;
      restart();
      set_update_mode(4'h0);
      for (int port = 1; port < 4; port++) begin
        Poller poller = new(port, 1'b0, '{mailbox});
        pollers.push_back(poller);
      end
      events_in_stream(name, pollers, '{1}, '{mailbox}, '{EVT_FILL_OWNED}, '{3}, accepted, acknowledged, start, after);
      if (stopped()) return;
      flagged_bursts(pollers, mailbox, 1, bursts, ahead);
      check_order(name, bursts, ahead, start, accepted[1], acknowledged[1]);
      check_rate(name, pollers, start, after);
    endtask

    // Core 1 holds the mailbox dirty, port 3 reads it, and core 1 writes it back. Reads looked up before the
    // write-back snoop core 1, later ones go to memory once the write-back is done.
    static task writeback_poll();
      string name = "write-back poll";
      Poller poller = new(3, 1'b0, '{mailbox});
      DmaBurst bursts[$];
      bit ahead[$];
      longint accepted[2];
      longint acknowledged[2];
      longint start;
      longint after;
      int reads;
      restart();
      set_update_mode(4'h0);
      prepare_line(1, mailbox, 0, 1'b1, 1'b1);
      reads = snoops_of(mailbox, 1, SNP_READ);
      events_in_stream(name, '{poller}, '{1}, '{mailbox}, '{EVT_WRITEBACK}, '{0}, accepted, acknowledged, start, after);
      if (stopped()) return;
      first_bursts(poller, snoops_of(mailbox, 1, SNP_READ) - reads, bursts, ahead);
      check_order(name, bursts, ahead, start, accepted[1], acknowledged[1]);
      check_rate(name, '{poller}, start, after);
    endtask

    // Port 2 writes the mailbox in invalidate mode, and core 1 presents FILL_SHARED of it in way 1. Writes looked up
    // after the fill hold core 1, the first of them taking its copy away.
    static task shared_fill_poll();
      string name = "shared fill poll";
      Poller poller = new(2, 1'b1, '{mailbox});
      DmaBurst bursts[$];
      bit ahead[$];
      longint accepted[2];
      longint acknowledged[2];
      longint start;
      longint after;
      int holds;
      restart();
      set_update_mode(4'h0);
      holds = snoops_of(mailbox, 1, SNP_HOLD);
      events_in_stream(name, '{poller}, '{1}, '{mailbox}, '{EVT_FILL_SHARED}, '{1}, accepted, acknowledged, start,
        after);
      if (stopped()) return;
      first_bursts(poller, poller.bursts.size() - (snoops_of(mailbox, 1, SNP_HOLD) - holds), bursts, ahead);
      check_order(name, bursts, ahead, start, accepted[1], acknowledged[1]);
      check_rate(name, '{poller}, start, after);
    endtask

    // Ports 0 and 1 read the mailbox and the second line in turn, in opposite orders, and both cores present
    // FILL_OWNED in the same cycle, core 0 of the mailbox and core 1 of the second line. Each event waits only for
    // reads of its own line, so neither waits for the other.
    static task crossing_poll();
      string name = "crossing poll";
      Poller pollers[$];
      Poller first = new(0, 1'b0, '{mailbox, second});
      Poller other = new(1, 1'b0, '{second, mailbox});
      DmaBurst bursts[$];
      bit ahead[$];
      longint accepted[2];
      longint acknowledged[2];
      longint start;
      longint after;
      restart();
      set_update_mode(4'h0);
      pollers = '{first, other};
      events_in_stream(name, pollers, '{0, 1}, '{mailbox, second}, '{EVT_FILL_OWNED, EVT_FILL_OWNED}, '{2, 1},
        accepted, acknowledged, start, after);
      if (stopped()) return;
      flagged_bursts(pollers, mailbox, 0, bursts, ahead);
      check_order({name, ", core 0"}, bursts, ahead, start, accepted[0], acknowledged[0]);
      flagged_bursts(pollers, second, 1, bursts, ahead);
      check_order({name, ", core 1"}, bursts, ahead, start, accepted[1], acknowledged[1]);
      check_rate(name, pollers, start, after);
    endtask

    static task run_polling();
      watchdog = 30000;
      start_block();
      configure_ports(0, 0, 0, 1'b0);
      configure_cores(4, 1'b0, 100, 0);
      u_core0.fill_latency = 6;
      u_core1.fill_latency = 6;
      u_core0.writeback_latency = 6;
      u_core1.writeback_latency = 6;
      u_memory.latency = 20;
      u_memory.latency_jitter = 0;
      u_memory.ready_percent = 100;
      read_poll();
      write_poll();
      ports_poll();
      writeback_poll();
      shared_fill_poll();
      crossing_poll();
      final_checks();
    endtask
  endclass

  // ------------------------------------------------------------------
  // a read placed ahead of a looked-up write while an event of the line waits

  class AheadRun extends Checks;
    // A write of the line has been looked up and waits 150 cycles for its W data when the core presents its event,
    // and a read of the line comes 20 cycles after the event. The read is placed ahead of the write, which cannot
    // finish before the read has its line, so the read goes ahead of the event as well. The read returns before the
    // write's W data is sent and snoops no core, and the event is acknowledged once the write has retired.
    static task read_ahead_of_write(int core, bit owned, line_t line);
      string name = $sformatf("read ahead of a write, core %0d", core);
      string kind = owned ? "FILL_OWNED" : "FILL_SHARED";
      longint acknowledged_before = acknowledged_at(core, line);
      longint deadline;
      DmaBurst write;
      DmaBurst read;
      write = port_write(1, line, 40, 150);
      while (write.accepted == 0 && !stopped()) tick();
      repeat (20) tick();
      expect_true(core_fill(core, line, 2, owned), $sformatf("%s: could not start the fill", name));
      repeat (20) tick();
      read = port_read(2, line);
      deadline = cycle + 1000;
      while (acknowledged_at(core, line) == acknowledged_before && cycle < deadline && !stopped()) tick();
      if (acknowledged_at(core, line) == acknowledged_before) begin
        fail($sformatf("%s: the %s of %s was not acknowledged within 1000 cycles; the write looked up ahead of it %s, and the read placed ahead of that write %s",
          name, kind, line_name(line),
          (write.finished == NEVER) ? "has no B response" : $sformatf("was answered at cycle %0d", write.finished),
          (read.finished == NEVER) ? "has not returned" : $sformatf("returned at cycle %0d", read.finished)));
        return;
      end
      drain(2000);
      expect_true(read.finished < write.data_sent,
        $sformatf("%s: the read returned at cycle %0d, after the write's last W beat at %0d", name, read.finished,
          write.data_sent));
      expect_true(acknowledged_at(core, line) <= write.finished + WRITE_SETTLE,
        $sformatf("%s: acknowledged %0d cycles after the write's B response", name,
          acknowledged_at(core, line) - write.finished));
      expect_true(snoops_of(line, core, SNP_READ) == 0, $sformatf("%s: the read snooped core %0d", name, core));
    endtask

    static task run_ahead();
      watchdog = 10000;
      start_block();
      configure_ports(0, 0, 0, 1'b0);
      configure_cores(4, 1'b0, 100, 0);
      u_memory.latency = 20;
      u_memory.latency_jitter = 0;
      set_update_mode(4'h0);
      read_ahead_of_write(0, 1'b1, directed_line(30, 1, 0));
      read_ahead_of_write(1, 1'b0, directed_line(30, 2, 0));
      final_checks();
    endtask
  endclass

  // +test names one test or several, separated by commas, each run from its own reset
  string tests[$];

  function automatic void split_tests();
    string name = "";
    for (int i = 0; i < test_name.len(); i++) begin
      if (test_name[i] == ",") begin
        tests.push_back(name);
        name = "";
      end else begin
        name = {name, string'(test_name[i])};
      end
    end
    tests.push_back(name);
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": LatencyAndWorkload::run_workload();
      "early_answers": EarlyAnswerRun::run_early_answers("update");
      "early_invalidate": EarlyAnswerRun::run_early_answers("invalidate");
      "latency": LatencyAndWorkload::run_latency();
      "random": RandomRun::run_random();
      "ordering": OrderingRun::run_ordering();
      "data": DataRun::run_data();
      "flow": FlowRun::run_flow();
      "reset": ResetRun::run_reset();
      "standby": StandbyRun::run_standby();
      "registers": RegisterRun::run_registers();
      "model": ModelRun::run_model();
      "polling": PollingRun::run_polling();
      "ahead": AheadRun::run_ahead();
      default: fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  // Both resets fall just after time zero, so that flops with an asynchronous reset see an edge
  // whatever their start value.
  initial begin
    rst_sys_n = 1'b1;
    hresetn = 1'b1;
    #0.001;
    rst_sys_n = 1'b0;
    hresetn = 1'b0;
    tags_clear(0);
    #1;
    random_seed(seed);
    bench_seed = seed;
    split_tests();
    foreach (tests[i]) begin
      if (stopped()) break;
      current_test = tests[i];
      watchdog_from = cycle;
      run_test(tests[i]);
    end
    finish_run();
  end

endmodule

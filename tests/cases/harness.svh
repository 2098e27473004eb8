// Signals, neighbour models, regulator and register bus around fennel_scu, shared by the own testbenches

  // clocks, resets, test and power
  logic clk_sys;
  logic rst_sys_n;
  logic hclk;
  logic hresetn;
  logic irq;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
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

  // core channels
`define CORE_SIGNALS(N) \
  logic core``N``_snp_valid; \
  logic core``N``_snp_ready; \
  logic [2:0] core``N``_snp_type; \
  logic [31:5] core``N``_snp_addr; \
  logic [127:0] core``N``_snp_data; \
  logic [15:0] core``N``_snp_strb; \
  logic core``N``_snp_last; \
  logic core``N``_rsp_valid; \
  logic [1:0] core``N``_rsp_resp; \
  logic [63:0] core``N``_rsp_data; \
  logic core``N``_rsp_last; \
  logic core``N``_evt_valid; \
  logic core``N``_evt_ready; \
  logic [2:0] core``N``_evt_type; \
  logic [31:5] core``N``_evt_addr; \
  logic [2:0] core``N``_evt_way; \
  logic core``N``_evt_done_valid; \
  logic core``N``_evt_done_type; \
  logic [31:5] core``N``_evt_done_addr; \
  logic core``N``_ack_valid; \
  logic core``N``_ack_cancel;

  `CORE_SIGNALS(0)
  `CORE_SIGNALS(1)

  // DMA ports
`define PORT_SIGNALS(N) \
  logic dma``N``_awvalid; \
  logic dma``N``_awready; \
  logic [3:0] dma``N``_awid; \
  logic [31:0] dma``N``_awaddr; \
  logic [7:0] dma``N``_awlen; \
  logic [2:0] dma``N``_awsize; \
  logic [1:0] dma``N``_awburst; \
  logic dma``N``_awlock; \
  logic dma``N``_wvalid; \
  logic dma``N``_wready; \
  logic [63:0] dma``N``_wdata; \
  logic [7:0] dma``N``_wstrb; \
  logic dma``N``_wlast; \
  logic dma``N``_bvalid; \
  logic dma``N``_bready; \
  logic [3:0] dma``N``_bid; \
  logic [1:0] dma``N``_bresp; \
  logic dma``N``_arvalid; \
  logic dma``N``_arready; \
  logic [3:0] dma``N``_arid; \
  logic [31:0] dma``N``_araddr; \
  logic [7:0] dma``N``_arlen; \
  logic [2:0] dma``N``_arsize; \
  logic [1:0] dma``N``_arburst; \
  logic dma``N``_arlock; \
  logic dma``N``_rvalid; \
  logic dma``N``_rready; \
  logic [3:0] dma``N``_rid; \
  logic [63:0] dma``N``_rdata; \
  logic [1:0] dma``N``_rresp; \
  logic dma``N``_rlast;

  `PORT_SIGNALS(0)
  `PORT_SIGNALS(1)
  `PORT_SIGNALS(2)
  `PORT_SIGNALS(3)

  // memory master
  logic mem_awvalid;
  logic mem_awready;
  logic [6:0] mem_awid;
  logic [31:0] mem_awaddr;
  logic [7:0] mem_awlen;
  logic [2:0] mem_awsize;
  logic [1:0] mem_awburst;
  logic mem_wvalid;
  logic mem_wready;
  logic [127:0] mem_wdata;
  logic [15:0] mem_wstrb;
  logic mem_wlast;
  logic mem_bvalid;
  logic mem_bready;
  logic [6:0] mem_bid;
  logic [1:0] mem_bresp;
  logic mem_arvalid;
  logic mem_arready;
  logic [6:0] mem_arid;
  logic [31:0] mem_araddr;
  logic [7:0] mem_arlen;
  logic [2:0] mem_arsize;
  logic [1:0] mem_arburst;
  logic mem_rvalid;
  logic mem_rready;
  logic [6:0] mem_rid;
  logic [127:0] mem_rdata;
  logic [1:0] mem_rresp;
  logic mem_rlast;

  fennel_scu dut (.*);

  // clocks
  localparam real CLK_PERIOD = 6.6667;
  localparam real HCLK_PERIOD = 20.0;

  initial begin
    clk_sys = 1'b0;
    #(CLK_PERIOD / 2.0);
    forever #(CLK_PERIOD / 2.0) clk_sys = ~clk_sys;
  end

  initial begin
    hclk = 1'b0;
    #3.1;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(negedge clk_sys) cycle++;

  // neighbours
  logic channels_closed;
  logic dma_closed;
  longint open_at = 0;

  assign channels_closed = !rst_sys_n || cycle < open_at;
  assign dma_closed = channels_closed || !dut.clamp_pass;

  core_model #(.CORE(0)) u_core0 (
    .clk(clk_sys), .rst_n(rst_sys_n), .channels_closed(channels_closed),
    .snp_valid(core0_snp_valid), .snp_ready(core0_snp_ready), .snp_type(core0_snp_type), .snp_addr(core0_snp_addr),
    .snp_data(core0_snp_data), .snp_strb(core0_snp_strb), .snp_last(core0_snp_last),
    .rsp_valid(core0_rsp_valid), .rsp_resp(core0_rsp_resp), .rsp_data(core0_rsp_data), .rsp_last(core0_rsp_last),
    .evt_valid(core0_evt_valid), .evt_ready(core0_evt_ready), .evt_type(core0_evt_type), .evt_addr(core0_evt_addr),
    .evt_way(core0_evt_way),
    .evt_done_valid(core0_evt_done_valid), .evt_done_type(core0_evt_done_type), .evt_done_addr(core0_evt_done_addr),
    .ack_valid(core0_ack_valid), .ack_cancel(core0_ack_cancel)
  );

  core_model #(.CORE(1)) u_core1 (
    .clk(clk_sys), .rst_n(rst_sys_n), .channels_closed(channels_closed),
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
    .clk(clk_sys), .rst_n(rst_sys_n), .port_closed(dma_closed), .port_quiesced(1'b0), \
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
    .clk(clk_sys), .rst_n(rst_sys_n), .master_off(dma_closed),
    .awvalid(mem_awvalid), .awready(mem_awready), .awid(mem_awid), .awaddr(mem_awaddr), .awlen(mem_awlen),
    .awsize(mem_awsize), .awburst(mem_awburst),
    .wvalid(mem_wvalid), .wready(mem_wready), .wdata(mem_wdata), .wstrb(mem_wstrb), .wlast(mem_wlast),
    .bvalid(mem_bvalid), .bready(mem_bready), .bid(mem_bid), .bresp(mem_bresp),
    .arvalid(mem_arvalid), .arready(mem_arready), .arid(mem_arid), .araddr(mem_araddr), .arlen(mem_arlen),
    .arsize(mem_arsize), .arburst(mem_arburst),
    .rvalid(mem_rvalid), .rready(mem_rready), .rid(mem_rid), .rdata(mem_rdata), .rresp(mem_rresp), .rlast(mem_rlast)
  );

  // board regulator: the supply is good 40 cycles after it is switched on
  int regulator_count = 0;

  always @(posedge clk_sys) begin
    if (!pwr_sw_en) begin
      regulator_count <= 0;
      pwr_good <= #(1.7) 1'b0;
    end else if (regulator_count < 40) begin
      regulator_count <= regulator_count + 1;
    end else begin
      pwr_good <= #(1.7) 1'b1;
    end
  end

  // register bus, one transfer at a time
  assign ahb_hready = ahb_hreadyout;

  task automatic ahb_transfer(bit write, bit [11:0] address, bit [31:0] value, output bit [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = value;
    #(HCLK_PERIOD / 4.0);
    expect_true(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, $sformatf("register access at %03h failed", address));
    data = ahb_hrdata;
    @(posedge hclk);
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] unused;
    ahb_transfer(1'b1, address, value, unused);
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
    ahb_transfer(1'b0, address, 32'd0, data);
  endtask

  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_POWER = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;

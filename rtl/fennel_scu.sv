module fennel_scu
  import fennel_pkg::*;
(
  // clocks, resets and test
  input  logic         clk_sys,
  input  logic         rst_sys_n,
  input  logic         hclk,
  input  logic         hresetn,
  output logic         irq,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // power control
  output logic         pwr_sw_en,
  input  logic         pwr_good,

  // register slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // core 0 snoop requests
  output logic         core0_snp_valid,
  input  logic         core0_snp_ready,
  output logic [2:0]   core0_snp_type,
  output logic [31:5]  core0_snp_addr,
  output logic [127:0] core0_snp_data,
  output logic [15:0]  core0_snp_strb,
  output logic         core0_snp_last,

  // core 0 snoop responses
  input  logic         core0_rsp_valid,
  input  logic [1:0]   core0_rsp_resp,
  input  logic [63:0]  core0_rsp_data,
  input  logic         core0_rsp_last,

  // core 0 events
  input  logic         core0_evt_valid,
  output logic         core0_evt_ready,
  input  logic [2:0]   core0_evt_type,
  input  logic [31:5]  core0_evt_addr,
  input  logic [2:0]   core0_evt_way,

  // core 0 completion events
  input  logic         core0_evt_done_valid,
  input  logic         core0_evt_done_type,
  input  logic [31:5]  core0_evt_done_addr,

  // core 0 acknowledgements
  output logic         core0_ack_valid,
  output logic         core0_ack_cancel,

  // core 1 snoop requests
  output logic         core1_snp_valid,
  input  logic         core1_snp_ready,
  output logic [2:0]   core1_snp_type,
  output logic [31:5]  core1_snp_addr,
  output logic [127:0] core1_snp_data,
  output logic [15:0]  core1_snp_strb,
  output logic         core1_snp_last,

  // core 1 snoop responses
  input  logic         core1_rsp_valid,
  input  logic [1:0]   core1_rsp_resp,
  input  logic [63:0]  core1_rsp_data,
  input  logic         core1_rsp_last,

  // core 1 events
  input  logic         core1_evt_valid,
  output logic         core1_evt_ready,
  input  logic [2:0]   core1_evt_type,
  input  logic [31:5]  core1_evt_addr,
  input  logic [2:0]   core1_evt_way,

  // core 1 completion events
  input  logic         core1_evt_done_valid,
  input  logic         core1_evt_done_type,
  input  logic [31:5]  core1_evt_done_addr,

  // core 1 acknowledgements
  output logic         core1_ack_valid,
  output logic         core1_ack_cancel,

  // dma0 write address
  input  logic        dma0_awvalid,
  output logic        dma0_awready,
  input  logic [3:0]  dma0_awid,
  input  logic [31:0] dma0_awaddr,
  input  logic [7:0]  dma0_awlen,
  input  logic [2:0]  dma0_awsize,
  input  logic [1:0]  dma0_awburst,
  input  logic        dma0_awlock,

  // dma0 write data
  input  logic        dma0_wvalid,
  output logic        dma0_wready,
  input  logic [63:0] dma0_wdata,
  input  logic [7:0]  dma0_wstrb,
  input  logic        dma0_wlast,

  // dma0 write response
  output logic        dma0_bvalid,
  input  logic        dma0_bready,
  output logic [3:0]  dma0_bid,
  output logic [1:0]  dma0_bresp,

  // dma0 read address
  input  logic        dma0_arvalid,
  output logic        dma0_arready,
  input  logic [3:0]  dma0_arid,
  input  logic [31:0] dma0_araddr,
  input  logic [7:0]  dma0_arlen,
  input  logic [2:0]  dma0_arsize,
  input  logic [1:0]  dma0_arburst,
  input  logic        dma0_arlock,

  // dma0 read data
  output logic        dma0_rvalid,
  input  logic        dma0_rready,
  output logic [3:0]  dma0_rid,
  output logic [63:0] dma0_rdata,
  output logic [1:0]  dma0_rresp,
  output logic        dma0_rlast,

  // dma1 write address
  input  logic        dma1_awvalid,
  output logic        dma1_awready,
  input  logic [3:0]  dma1_awid,
  input  logic [31:0] dma1_awaddr,
  input  logic [7:0]  dma1_awlen,
  input  logic [2:0]  dma1_awsize,
  input  logic [1:0]  dma1_awburst,
  input  logic        dma1_awlock,

  // dma1 write data
  input  logic        dma1_wvalid,
  output logic        dma1_wready,
  input  logic [63:0] dma1_wdata,
  input  logic [7:0]  dma1_wstrb,
  input  logic        dma1_wlast,

  // dma1 write response
  output logic        dma1_bvalid,
  input  logic        dma1_bready,
  output logic [3:0]  dma1_bid,
  output logic [1:0]  dma1_bresp,

  // dma1 read address
  input  logic        dma1_arvalid,
  output logic        dma1_arready,
  input  logic [3:0]  dma1_arid,
  input  logic [31:0] dma1_araddr,
  input  logic [7:0]  dma1_arlen,
  input  logic [2:0]  dma1_arsize,
  input  logic [1:0]  dma1_arburst,
  input  logic        dma1_arlock,

  // dma1 read data
  output logic        dma1_rvalid,
  input  logic        dma1_rready,
  output logic [3:0]  dma1_rid,
  output logic [63:0] dma1_rdata,
  output logic [1:0]  dma1_rresp,
  output logic        dma1_rlast,

  // dma2 write address
  input  logic        dma2_awvalid,
  output logic        dma2_awready,
  input  logic [3:0]  dma2_awid,
  input  logic [31:0] dma2_awaddr,
  input  logic [7:0]  dma2_awlen,
  input  logic [2:0]  dma2_awsize,
  input  logic [1:0]  dma2_awburst,
  input  logic        dma2_awlock,

  // dma2 write data
  input  logic        dma2_wvalid,
  output logic        dma2_wready,
  input  logic [63:0] dma2_wdata,
  input  logic [7:0]  dma2_wstrb,
  input  logic        dma2_wlast,

  // dma2 write response
  output logic        dma2_bvalid,
  input  logic        dma2_bready,
  output logic [3:0]  dma2_bid,
  output logic [1:0]  dma2_bresp,

  // dma2 read address
  input  logic        dma2_arvalid,
  output logic        dma2_arready,
  input  logic [3:0]  dma2_arid,
  input  logic [31:0] dma2_araddr,
  input  logic [7:0]  dma2_arlen,
  input  logic [2:0]  dma2_arsize,
  input  logic [1:0]  dma2_arburst,
  input  logic        dma2_arlock,

  // dma2 read data
  output logic        dma2_rvalid,
  input  logic        dma2_rready,
  output logic [3:0]  dma2_rid,
  output logic [63:0] dma2_rdata,
  output logic [1:0]  dma2_rresp,
  output logic        dma2_rlast,

  // dma3 write address
  input  logic        dma3_awvalid,
  output logic        dma3_awready,
  input  logic [3:0]  dma3_awid,
  input  logic [31:0] dma3_awaddr,
  input  logic [7:0]  dma3_awlen,
  input  logic [2:0]  dma3_awsize,
  input  logic [1:0]  dma3_awburst,
  input  logic        dma3_awlock,

  // dma3 write data
  input  logic        dma3_wvalid,
  output logic        dma3_wready,
  input  logic [63:0] dma3_wdata,
  input  logic [7:0]  dma3_wstrb,
  input  logic        dma3_wlast,

  // dma3 write response
  output logic        dma3_bvalid,
  input  logic        dma3_bready,
  output logic [3:0]  dma3_bid,
  output logic [1:0]  dma3_bresp,

  // dma3 read address
  input  logic        dma3_arvalid,
  output logic        dma3_arready,
  input  logic [3:0]  dma3_arid,
  input  logic [31:0] dma3_araddr,
  input  logic [7:0]  dma3_arlen,
  input  logic [2:0]  dma3_arsize,
  input  logic [1:0]  dma3_arburst,
  input  logic        dma3_arlock,

  // dma3 read data
  output logic        dma3_rvalid,
  input  logic        dma3_rready,
  output logic [3:0]  dma3_rid,
  output logic [63:0] dma3_rdata,
  output logic [1:0]  dma3_rresp,
  output logic        dma3_rlast,

  // memory master write address
  output logic         mem_awvalid,
  input  logic         mem_awready,
  output logic [6:0]   mem_awid,
  output logic [31:0]  mem_awaddr,
  output logic [7:0]   mem_awlen,
  output logic [2:0]   mem_awsize,
  output logic [1:0]   mem_awburst,

  // memory master write data
  output logic         mem_wvalid,
  input  logic         mem_wready,
  output logic [127:0] mem_wdata,
  output logic [15:0]  mem_wstrb,
  output logic         mem_wlast,

  // memory master write response
  input  logic         mem_bvalid,
  output logic         mem_bready,
  input  logic [6:0]   mem_bid,
  input  logic [1:0]   mem_bresp,

  // memory master read address
  output logic         mem_arvalid,
  input  logic         mem_arready,
  output logic [6:0]   mem_arid,
  output logic [31:0]  mem_araddr,
  output logic [7:0]   mem_arlen,
  output logic [2:0]   mem_arsize,
  output logic [1:0]   mem_arburst,

  // memory master read data
  input  logic         mem_rvalid,
  output logic         mem_rready,
  input  logic [6:0]   mem_rid,
  input  logic [127:0] mem_rdata,
  input  logic [1:0]   mem_rresp,
  input  logic         mem_rlast
);

endmodule

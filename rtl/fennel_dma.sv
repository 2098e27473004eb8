module fennel_dma
  import fennel_pkg::*;
(
  // clock, reset and test
  input  logic                   clk_sys,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [DMA_CHAINS-1:0]  scan_in,
  output logic [DMA_CHAINS-1:0]  scan_out,

  // settings and state
  input  logic [3:0]             cfg_update_mode,
  input  logic                   cfg_quiesce,
  output logic                   dma_idle,
  output logic                   mem_error,

  // lookups to the tag pipeline
  output logic                   lk_req_valid,
  input  logic                   lk_req_ready,
  output logic [ENTRY_W-1:0]     lk_req_entry,
  output logic [31:5]            lk_req_addr,
  output logic                   lk_req_write,
  output logic                   lk_req_full,

  // lookup results
  input  logic                   lk_rsp_valid,
  input  logic [ENTRY_W-1:0]     lk_rsp_entry,
  input  logic [1:0]             lk_rsp_kind,
  input  logic [1:0]             lk_rsp_cores,
  input  logic                   lk_wake,

  // snoop answers and forwarded lines
  input  logic                   fwd_valid,
  input  logic [ENTRY_W-1:0]     fwd_entry,
  input  logic                   fwd_core,
  input  logic                   fwd_dirty,
  input  logic [255:0]           fwd_data,

  // closing messages
  output logic                   cl_valid,
  input  logic                   cl_ready,
  output logic [ENTRY_W-1:0]     cl_entry,
  output logic [1:0]             cl_cores,
  output logic [2:0]             cl_type,
  output logic [31:5]            cl_addr,
  output logic [255:0]           cl_data,
  output logic [31:0]            cl_mask,
  input  logic                   cl_done_valid,
  input  logic [ENTRY_W-1:0]     cl_done_entry,

  // core event checks
  input  logic [31:5]            evchk0_addr,
  input  logic [31:5]            evchk1_addr,
  output logic [1:0]             evchk_busy,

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

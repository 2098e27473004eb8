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

  // snoop answers, and the beats of forwarded lines
  input  logic                   fwd_valid,
  input  logic [ENTRY_W-1:0]     fwd_entry,
  input  logic                   fwd_core,
  input  logic                   fwd_dirty,
  input  logic [1:0]             fwd_beat_valid,
  input  logic [3:0]             fwd_beat_resp,
  input  logic [127:0]           fwd_beat_data,
  input  logic [3:0]             fwd_beat_index,
  input  logic [1:0]             fwd_beat_last,
  input  logic [1:0]             fwd_held,
  input  logic [7:0]             fwd_held_select,
  input  logic [7:0]             fwd_line_select,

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
  input  logic [1:0]             evchk_hold,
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

  // unit wiring
  logic                     alloc_valid;
  logic [ENTRY_W-1:0]       alloc_entry;

  logic [3:0]               rd_op_valid;
  logic [3:0]               rd_op_ready;
  logic [31:5]              rd_op_line [4];
  logic [3:0]               wr_op_valid;
  logic [3:0]               wr_op_ready;
  logic [31:5]              wr_op_line [4];
  logic [5:0]               wr_op_tag [4];

  logic [3:0]               wbeat_valid;
  logic [3:0]               wbeat_ready;
  logic [ENTRY_W-1:0]       wbeat_entry [4];
  logic [1:0]               wbeat_word [4];
  logic [63:0]              wbeat_data [4];
  logic [7:0]               wbeat_strb [4];
  logic [3:0]               wdone_valid;
  logic [ENTRY_W-1:0]       wdone_entry [4];

  logic [3:0]               wcomp_valid;
  logic [5:0]               wcomp_tag;
  logic                     wcomp_error;

  logic [2**ENTRY_W-1:0]    line_ready;
  logic [2**ENTRY_W-1:0]    line_error;
  logic [3:0]               rbeat_valid;
  logic [3:0]               rbeat_ready;
  logic [ENTRY_W-1:0]       rbeat_entry [4];
  logic [1:0]               rbeat_word [4];
  logic [3:0]               rbeat_back;
  logic [63:0]              rbeat_data [4];
  logic [3:0]               rdone_valid;
  logic [ENTRY_W-1:0]       rdone_entry [4];
  logic [3:0]               port_idle;
  // port 0
  dma_port u_port0 (
    .clk_sys      (clk_sys),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .cfg_quiesce  (cfg_quiesce),
    .awvalid      (dma0_awvalid),
    .awready      (dma0_awready),
    .awid         (dma0_awid),
    .awaddr       (dma0_awaddr),
    .awlen        (dma0_awlen),
    .awsize       (dma0_awsize[1:0]),
    .awburst      (dma0_awburst),
    .wvalid       (dma0_wvalid),
    .wready       (dma0_wready),
    .wdata        (dma0_wdata),
    .wstrb        (dma0_wstrb),
    .bvalid       (dma0_bvalid),
    .bready       (dma0_bready),
    .bid          (dma0_bid),
    .bresp        (dma0_bresp),
    .arvalid      (dma0_arvalid),
    .arready      (dma0_arready),
    .arid         (dma0_arid),
    .araddr       (dma0_araddr),
    .arlen        (dma0_arlen),
    .arsize       (dma0_arsize[1:0]),
    .arburst      (dma0_arburst),
    .rvalid       (dma0_rvalid),
    .rready       (dma0_rready),
    .rid          (dma0_rid),
    .rdata        (dma0_rdata),
    .rresp        (dma0_rresp),
    .rlast        (dma0_rlast),
    .rd_op_valid  (rd_op_valid[0]),
    .rd_op_ready  (rd_op_ready[0]),
    .rd_op_line   (rd_op_line[0]),
    .wr_op_valid  (wr_op_valid[0]),
    .wr_op_ready  (wr_op_ready[0]),
    .wr_op_line   (wr_op_line[0]),
    .wr_op_tag    (wr_op_tag[0]),
    .alloc_entry  (alloc_entry),
    .wbeat_valid  (wbeat_valid[0]),
    .wbeat_ready  (wbeat_ready[0]),
    .wbeat_entry  (wbeat_entry[0]),
    .wbeat_word   (wbeat_word[0]),
    .wbeat_data   (wbeat_data[0]),
    .wbeat_strb   (wbeat_strb[0]),
    .wdone_valid  (wdone_valid[0]),
    .wdone_entry  (wdone_entry[0]),
    .wcomp_valid  (wcomp_valid[0]),
    .wcomp_tag    (wcomp_tag),
    .wcomp_error  (wcomp_error),
    .line_ready   (line_ready),
    .line_error   (line_error),
    .rbeat_valid  (rbeat_valid[0]),
    .rbeat_ready  (rbeat_ready[0]),
    .rbeat_entry  (rbeat_entry[0]),
    .rbeat_word   (rbeat_word[0]),
    .rbeat_back   (rbeat_back[0]),
    .rbeat_data   (rbeat_data[0]),
    .rdone_valid  (rdone_valid[0]),
    .rdone_entry  (rdone_entry[0]),
    .idle         (port_idle[0])
  );
  // port 1
  dma_port u_port1 (
    .clk_sys      (clk_sys),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .cfg_quiesce  (cfg_quiesce),
    .awvalid      (dma1_awvalid),
    .awready      (dma1_awready),
    .awid         (dma1_awid),
    .awaddr       (dma1_awaddr),
    .awlen        (dma1_awlen),
    .awsize       (dma1_awsize[1:0]),
    .awburst      (dma1_awburst),
    .wvalid       (dma1_wvalid),
    .wready       (dma1_wready),
    .wdata        (dma1_wdata),
    .wstrb        (dma1_wstrb),
    .bvalid       (dma1_bvalid),
    .bready       (dma1_bready),
    .bid          (dma1_bid),
    .bresp        (dma1_bresp),
    .arvalid      (dma1_arvalid),
    .arready      (dma1_arready),
    .arid         (dma1_arid),
    .araddr       (dma1_araddr),
    .arlen        (dma1_arlen),
    .arsize       (dma1_arsize[1:0]),
    .arburst      (dma1_arburst),
    .rvalid       (dma1_rvalid),
    .rready       (dma1_rready),
    .rid          (dma1_rid),
    .rdata        (dma1_rdata),
    .rresp        (dma1_rresp),
    .rlast        (dma1_rlast),
    .rd_op_valid  (rd_op_valid[1]),
    .rd_op_ready  (rd_op_ready[1]),
    .rd_op_line   (rd_op_line[1]),
    .wr_op_valid  (wr_op_valid[1]),
    .wr_op_ready  (wr_op_ready[1]),
    .wr_op_line   (wr_op_line[1]),
    .wr_op_tag    (wr_op_tag[1]),
    .alloc_entry  (alloc_entry),
    .wbeat_valid  (wbeat_valid[1]),
    .wbeat_ready  (wbeat_ready[1]),
    .wbeat_entry  (wbeat_entry[1]),
    .wbeat_word   (wbeat_word[1]),
    .wbeat_data   (wbeat_data[1]),
    .wbeat_strb   (wbeat_strb[1]),
    .wdone_valid  (wdone_valid[1]),
    .wdone_entry  (wdone_entry[1]),
    .wcomp_valid  (wcomp_valid[1]),
    .wcomp_tag    (wcomp_tag),
    .wcomp_error  (wcomp_error),
    .line_ready   (line_ready),
    .line_error   (line_error),
    .rbeat_valid  (rbeat_valid[1]),
    .rbeat_ready  (rbeat_ready[1]),
    .rbeat_entry  (rbeat_entry[1]),
    .rbeat_word   (rbeat_word[1]),
    .rbeat_back   (rbeat_back[1]),
    .rbeat_data   (rbeat_data[1]),
    .rdone_valid  (rdone_valid[1]),
    .rdone_entry  (rdone_entry[1]),
    .idle         (port_idle[1])
  );
  // port 2
  dma_port u_port2 (
    .clk_sys      (clk_sys),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .cfg_quiesce  (cfg_quiesce),
    .awvalid      (dma2_awvalid),
    .awready      (dma2_awready),
    .awid         (dma2_awid),
    .awaddr       (dma2_awaddr),
    .awlen        (dma2_awlen),
    .awsize       (dma2_awsize[1:0]),
    .awburst      (dma2_awburst),
    .wvalid       (dma2_wvalid),
    .wready       (dma2_wready),
    .wdata        (dma2_wdata),
    .wstrb        (dma2_wstrb),
    .bvalid       (dma2_bvalid),
    .bready       (dma2_bready),
    .bid          (dma2_bid),
    .bresp        (dma2_bresp),
    .arvalid      (dma2_arvalid),
    .arready      (dma2_arready),
    .arid         (dma2_arid),
    .araddr       (dma2_araddr),
    .arlen        (dma2_arlen),
    .arsize       (dma2_arsize[1:0]),
    .arburst      (dma2_arburst),
    .rvalid       (dma2_rvalid),
    .rready       (dma2_rready),
    .rid          (dma2_rid),
    .rdata        (dma2_rdata),
    .rresp        (dma2_rresp),
    .rlast        (dma2_rlast),
    .rd_op_valid  (rd_op_valid[2]),
    .rd_op_ready  (rd_op_ready[2]),
    .rd_op_line   (rd_op_line[2]),
    .wr_op_valid  (wr_op_valid[2]),
    .wr_op_ready  (wr_op_ready[2]),
    .wr_op_line   (wr_op_line[2]),
    .wr_op_tag    (wr_op_tag[2]),
    .alloc_entry  (alloc_entry),
    .wbeat_valid  (wbeat_valid[2]),
    .wbeat_ready  (wbeat_ready[2]),
    .wbeat_entry  (wbeat_entry[2]),
    .wbeat_word   (wbeat_word[2]),
    .wbeat_data   (wbeat_data[2]),
    .wbeat_strb   (wbeat_strb[2]),
    .wdone_valid  (wdone_valid[2]),
    .wdone_entry  (wdone_entry[2]),
    .wcomp_valid  (wcomp_valid[2]),
    .wcomp_tag    (wcomp_tag),
    .wcomp_error  (wcomp_error),
    .line_ready   (line_ready),
    .line_error   (line_error),
    .rbeat_valid  (rbeat_valid[2]),
    .rbeat_ready  (rbeat_ready[2]),
    .rbeat_entry  (rbeat_entry[2]),
    .rbeat_word   (rbeat_word[2]),
    .rbeat_back   (rbeat_back[2]),
    .rbeat_data   (rbeat_data[2]),
    .rdone_valid  (rdone_valid[2]),
    .rdone_entry  (rdone_entry[2]),
    .idle         (port_idle[2])
  );
  // port 3
  dma_port u_port3 (
    .clk_sys      (clk_sys),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .cfg_quiesce  (cfg_quiesce),
    .awvalid      (dma3_awvalid),
    .awready      (dma3_awready),
    .awid         (dma3_awid),
    .awaddr       (dma3_awaddr),
    .awlen        (dma3_awlen),
    .awsize       (dma3_awsize[1:0]),
    .awburst      (dma3_awburst),
    .wvalid       (dma3_wvalid),
    .wready       (dma3_wready),
    .wdata        (dma3_wdata),
    .wstrb        (dma3_wstrb),
    .bvalid       (dma3_bvalid),
    .bready       (dma3_bready),
    .bid          (dma3_bid),
    .bresp        (dma3_bresp),
    .arvalid      (dma3_arvalid),
    .arready      (dma3_arready),
    .arid         (dma3_arid),
    .araddr       (dma3_araddr),
    .arlen        (dma3_arlen),
    .arsize       (dma3_arsize[1:0]),
    .arburst      (dma3_arburst),
    .rvalid       (dma3_rvalid),
    .rready       (dma3_rready),
    .rid          (dma3_rid),
    .rdata        (dma3_rdata),
    .rresp        (dma3_rresp),
    .rlast        (dma3_rlast),
    .rd_op_valid  (rd_op_valid[3]),
    .rd_op_ready  (rd_op_ready[3]),
    .rd_op_line   (rd_op_line[3]),
    .wr_op_valid  (wr_op_valid[3]),
    .wr_op_ready  (wr_op_ready[3]),
    .wr_op_line   (wr_op_line[3]),
    .wr_op_tag    (wr_op_tag[3]),
    .alloc_entry  (alloc_entry),
    .wbeat_valid  (wbeat_valid[3]),
    .wbeat_ready  (wbeat_ready[3]),
    .wbeat_entry  (wbeat_entry[3]),
    .wbeat_word   (wbeat_word[3]),
    .wbeat_data   (wbeat_data[3]),
    .wbeat_strb   (wbeat_strb[3]),
    .wdone_valid  (wdone_valid[3]),
    .wdone_entry  (wdone_entry[3]),
    .wcomp_valid  (wcomp_valid[3]),
    .wcomp_tag    (wcomp_tag),
    .wcomp_error  (wcomp_error),
    .line_ready   (line_ready),
    .line_error   (line_error),
    .rbeat_valid  (rbeat_valid[3]),
    .rbeat_ready  (rbeat_ready[3]),
    .rbeat_entry  (rbeat_entry[3]),
    .rbeat_word   (rbeat_word[3]),
    .rbeat_back   (rbeat_back[3]),
    .rbeat_data   (rbeat_data[3]),
    .rdone_valid  (rdone_valid[3]),
    .rdone_entry  (rdone_entry[3]),
    .idle         (port_idle[3])
  );
  // ordering table
  logic                     answer_valid;
  logic [ENTRY_W-1:0]       answer_entry;
  logic                     answer_core;
  logic                     answer_dirty;
  logic                     room_read;
  logic [3:0]               room_write;
  logic                     take_valid;
  logic [ENTRY_W-1:0]       take_entry;
  logic                     take_write;
  logic [1:0]               take_port;
  logic [1:0]               drop_valid;
  logic [ENTRY_W-1:0]       drop_entry [2];
  logic                     job_valid;
  logic                     job_copy;
  logic [ENTRY_W-1:0]       job_entry;
  logic [31:5]              job_line;
  logic                     copy_room;
  logic                     copy_done_valid;
  logic [ENTRY_W-1:0]       copy_done_entry;
  logic                     line_room;
  logic                     line_start;
  logic                     ar_valid;
  logic                     ar_ready;
  logic [ENTRY_W-1:0]       ar_entry;
  logic [31:5]              ar_line;
  logic                     memr_valid;
  logic [ENTRY_W-1:0]       memr_entry;
  logic                     memr_beat;
  logic [127:0]             memr_data;
  logic                     memr_error;
  logic                     memb_valid;
  logic [ENTRY_W-1:0]       memb_entry;
  logic                     memb_error;
  logic                     close_valid;
  logic                     close_ready;
  logic [ENTRY_W-1:0]       close_entry;
  logic [2:0]               close_type;
  logic [1:0]               close_cores;
  logic [31:5]              close_line;
  logic [ORDER_ENTRIES-1:0] full;
  logic                     order_idle;

  dma_order u_order (
    .clk_sys         (clk_sys),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .cfg_update_mode (cfg_update_mode),
    .rd_op_valid     (rd_op_valid),
    .rd_op_ready     (rd_op_ready),
    .rd_op_line      (rd_op_line),
    .wr_op_valid     (wr_op_valid),
    .wr_op_ready     (wr_op_ready),
    .wr_op_line      (wr_op_line),
    .wr_op_tag       (wr_op_tag),
    .alloc_valid     (alloc_valid),
    .alloc_entry     (alloc_entry),
    .wdone_valid     (wdone_valid),
    .wdone_entry     (wdone_entry),
    .rdone_valid     (rdone_valid),
    .rdone_entry     (rdone_entry),
    .wcomp_valid     (wcomp_valid),
    .wcomp_tag       (wcomp_tag),
    .wcomp_error     (wcomp_error),
    .line_ready      (line_ready),
    .line_error      (line_error),
    .full            (full),
    .lk_req_valid    (lk_req_valid),
    .lk_req_ready    (lk_req_ready),
    .lk_req_entry    (lk_req_entry),
    .lk_req_addr     (lk_req_addr),
    .lk_req_write    (lk_req_write),
    .lk_req_full     (lk_req_full),
    .lk_rsp_valid    (lk_rsp_valid),
    .lk_rsp_entry    (lk_rsp_entry),
    .lk_rsp_kind     (lk_rsp_kind),
    .lk_rsp_cores    (lk_rsp_cores),
    .lk_wake         (lk_wake),
    .answer_valid    (answer_valid),
    .answer_entry    (answer_entry),
    .answer_core     (answer_core),
    .answer_dirty    (answer_dirty),
    .room_read       (room_read),
    .room_write      (room_write),
    .take_valid      (take_valid),
    .take_entry      (take_entry),
    .take_write      (take_write),
    .take_port       (take_port),
    .drop_valid      (drop_valid),
    .drop_entry      (drop_entry),
    .job_valid       (job_valid),
    .job_copy        (job_copy),
    .job_entry       (job_entry),
    .job_line        (job_line),
    .copy_room       (copy_room),
    .copy_done_valid (copy_done_valid),
    .copy_done_entry (copy_done_entry),
    .line_room       (line_room),
    .line_start      (line_start),
    .ar_valid        (ar_valid),
    .ar_ready        (ar_ready),
    .ar_entry        (ar_entry),
    .ar_line         (ar_line),
    .memr_valid      (memr_valid),
    .memr_entry      (memr_entry),
    .memr_beat       (memr_beat),
    .memr_error      (memr_error),
    .memb_valid      (memb_valid),
    .memb_entry      (memb_entry),
    .memb_error      (memb_error),
    .close_valid     (close_valid),
    .close_ready     (close_ready),
    .close_entry     (close_entry),
    .close_type      (close_type),
    .close_cores     (close_cores),
    .close_line      (close_line),
    .cl_done_valid   (cl_done_valid),
    .cl_done_entry   (cl_done_entry),
    .evchk0_addr     (evchk0_addr),
    .evchk1_addr     (evchk1_addr),
    .evchk_hold      (evchk_hold),
    .evchk_busy      (evchk_busy),
    .idle            (order_idle)
  );

  // staging buffer
  logic                     fetch_valid;
  logic [ENTRY_W-1:0]       fetch_entry;
  logic [255:0]             fetch_data;
  logic [ENTRY_W-1:0]       mask_entry;
  logic [31:0]              mask;
  logic [1:0]               copy_valid;
  logic [1:0]               copy_ready;
  logic [ENTRY_W-1:0]       copy_entry;
  logic [255:0]             copy_data;
  logic                     update_valid;
  logic                     update_ready;
  logic [ENTRY_W-1:0]       update_entry;
  logic                     update_back;
  logic [255:0]             update_data;

  dma_stage u_stage (
    .clk_sys      (clk_sys),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .alloc_valid  (alloc_valid),
    .alloc_entry  (alloc_entry),
    .wbeat_valid  (wbeat_valid),
    .wbeat_ready  (wbeat_ready),
    .wbeat_entry  (wbeat_entry),
    .wbeat_word   (wbeat_word),
    .wbeat_data   (wbeat_data),
    .wbeat_strb   (wbeat_strb),
    .memr_valid   (memr_valid),
    .memr_entry   (memr_entry),
    .memr_beat    (memr_beat),
    .memr_data    (memr_data),
    .copy_valid   (copy_valid),
    .copy_ready   (copy_ready),
    .copy_entry   (copy_entry),
    .copy_data    (copy_data),
    .fetch_valid  (fetch_valid),
    .fetch_entry  (fetch_entry),
    .fetch_data   (fetch_data),
    .update_valid (update_valid),
    .update_ready (update_ready),
    .update_entry (update_entry),
    .update_back  (update_back),
    .update_data  (update_data),
    .rbeat_valid  (rbeat_valid),
    .rbeat_ready  (rbeat_ready),
    .rbeat_entry  (rbeat_entry),
    .rbeat_word   (rbeat_word),
    .rbeat_back   (rbeat_back),
    .rbeat_data   (rbeat_data),
    .mask_entry   (mask_entry),
    .mask         (mask),
    .full         (full)
  );

  // forwarded lines, merge and closing messages
  logic                     line_valid;
  logic [255:0]             line_data;
  logic [31:0]              line_strb;
  logic                     merge_idle;

  dma_merge u_merge (
    .clk_sys         (clk_sys),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .fwd_valid       (fwd_valid),
    .fwd_entry       (fwd_entry),
    .fwd_core        (fwd_core),
    .fwd_dirty       (fwd_dirty),
    .fwd_beat_valid  (fwd_beat_valid),
    .fwd_beat_resp   (fwd_beat_resp),
    .fwd_beat_data   (fwd_beat_data),
    .fwd_beat_index  (fwd_beat_index),
    .fwd_beat_last   (fwd_beat_last),
    .fwd_held        (fwd_held),
    .fwd_held_select (fwd_held_select),
    .fwd_line_select (fwd_line_select),
    .answer_valid    (answer_valid),
    .answer_entry    (answer_entry),
    .answer_core     (answer_core),
    .answer_dirty    (answer_dirty),
    .room_read       (room_read),
    .room_write      (room_write),
    .take_valid      (take_valid),
    .take_entry      (take_entry),
    .take_write      (take_write),
    .take_port       (take_port),
    .drop_valid      (drop_valid),
    .drop_entry      (drop_entry),
    .job_valid       (job_valid),
    .job_copy        (job_copy),
    .job_entry       (job_entry),
    .copy_room       (copy_room),
    .fetch_valid     (fetch_valid),
    .fetch_entry     (fetch_entry),
    .fetch_data      (fetch_data),
    .line_valid      (line_valid),
    .line_data       (line_data),
    .line_strb       (line_strb),
    .copy_valid      (copy_valid),
    .copy_ready      (copy_ready),
    .copy_entry      (copy_entry),
    .copy_data       (copy_data),
    .copy_done_valid (copy_done_valid),
    .copy_done_entry (copy_done_entry),
    .close_valid     (close_valid),
    .close_ready     (close_ready),
    .close_entry     (close_entry),
    .close_type      (close_type),
    .close_cores     (close_cores),
    .close_line      (close_line),
    .update_valid    (update_valid),
    .update_ready    (update_ready),
    .update_entry    (update_entry),
    .update_back     (update_back),
    .update_data     (update_data),
    .mask_entry      (mask_entry),
    .mask            (mask),
    .cl_valid        (cl_valid),
    .cl_ready        (cl_ready),
    .cl_entry        (cl_entry),
    .cl_cores        (cl_cores),
    .cl_type         (cl_type),
    .cl_addr         (cl_addr),
    .cl_data         (cl_data),
    .cl_mask         (cl_mask),
    .idle            (merge_idle)
  );

  // memory master
  logic                     master_idle;

  dma_master u_master (
    .clk_sys      (clk_sys),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .ar_valid     (ar_valid),
    .ar_ready     (ar_ready),
    .ar_entry     (ar_entry),
    .ar_line      (ar_line),
    .line_room    (line_room),
    .line_start   (line_start),
    .start_entry  (job_entry),
    .start_line   (job_line),
    .line_valid   (line_valid),
    .line_data    (line_data),
    .line_strb    (line_strb),
    .memr_valid   (memr_valid),
    .memr_entry   (memr_entry),
    .memr_beat    (memr_beat),
    .memr_data    (memr_data),
    .memr_error   (memr_error),
    .memb_valid   (memb_valid),
    .memb_entry   (memb_entry),
    .memb_error   (memb_error),
    .mem_error    (mem_error),
    .mem_awvalid  (mem_awvalid),
    .mem_awready  (mem_awready),
    .mem_awid     (mem_awid),
    .mem_awaddr   (mem_awaddr),
    .mem_awlen    (mem_awlen),
    .mem_awsize   (mem_awsize),
    .mem_awburst  (mem_awburst),
    .mem_wvalid   (mem_wvalid),
    .mem_wready   (mem_wready),
    .mem_wdata    (mem_wdata),
    .mem_wstrb    (mem_wstrb),
    .mem_wlast    (mem_wlast),
    .mem_bvalid   (mem_bvalid),
    .mem_bready   (mem_bready),
    .mem_bid      (mem_bid),
    .mem_berror   (mem_bresp[1]),
    .mem_arvalid  (mem_arvalid),
    .mem_arready  (mem_arready),
    .mem_arid     (mem_arid),
    .mem_araddr   (mem_araddr),
    .mem_arlen    (mem_arlen),
    .mem_arsize   (mem_arsize),
    .mem_arburst  (mem_arburst),
    .mem_rvalid   (mem_rvalid),
    .mem_rready   (mem_rready),
    .mem_rid      (mem_rid),
    .mem_rdata    (mem_rdata),
    .mem_rerror   (mem_rresp[1]),
    .mem_rlast    (mem_rlast),
    .idle         (master_idle)
  );

  // Idle is registered one cycle late, so it also drops on any address valid: a port raises its ready only in the
  // cycle after it sees one. While quiescing no ready rises, so a waiting request then keeps nothing busy and the
  // side can go off with it still presented.
  logic any_request;

  assign any_request = dma0_awvalid || dma0_arvalid || dma1_awvalid || dma1_arvalid
                       || dma2_awvalid || dma2_arvalid || dma3_awvalid || dma3_arvalid;

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      dma_idle <= 1'b1;
    end else begin
      dma_idle <= (port_idle == 4'hf) && order_idle && merge_idle && master_idle && (cfg_quiesce || !any_request);
    end
  end

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule

// Fennel-SCU top level, on the always-on supply.
// It holds the tag pipeline, the core event units, the two snoop engines and the register and power control, and
// instantiates the DMA side as the partition u_dma. Every partition output passes an always-on clamp, and the
// partition's clock comes from a clock gate that the power controller opens only while DMA work is present.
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

  // clocks and resets
  logic register_clk;
  logic dma_clk;
  logic sys_rst_n;
  logic tag_rst_n;
  logic slink_rst_n;
  logic hrst_n;
  logic hlink_rst_n;
  logic link_reset_n;

  // in test mode the register flops run from clk_sys, so every chain shifts on one clock
  clock_mux u_register_clock_mux (
    .clk_0   (hclk),
    .clk_1   (clk_sys),
    .select  (test_mode),
    .clk_out (register_clk)
  );

  reset_sync u_sys_reset_sync (
    .clk       (clk_sys),
    .rst_in_n  (rst_sys_n),
    .test_mode (test_mode),
    .rst_out_n (sys_rst_n)
  );

  // the tag pipeline has a reset of its own, used only synchronously at the macro inputs
  reset_sync u_tag_reset_sync (
    .clk       (clk_sys),
    .rst_in_n  (rst_sys_n),
    .test_mode (test_mode),
    .rst_out_n (tag_rst_n)
  );

  // AHB releases hresetn synchronously to hclk, so the register flops take it directly and serve an access in the
  // first cycle after the release. The crossing handshakes below keep synchronized resets of their own.
  assign hrst_n = hresetn | test_mode;

  // both halves of each crossing handshake restart on either reset
  assign link_reset_n = rst_sys_n & hresetn;

  reset_sync u_sys_link_reset_sync (
    .clk       (clk_sys),
    .rst_in_n  (link_reset_n),
    .test_mode (test_mode),
    .rst_out_n (slink_rst_n)
  );

  reset_sync u_register_link_reset_sync (
    .clk       (register_clk),
    .rst_in_n  (link_reset_n),
    .test_mode (test_mode),
    .rst_out_n (hlink_rst_n)
  );

  // partition outputs before the clamps
  logic                        dma0_awready_raw;
  logic                        dma0_wready_raw;
  logic                        dma0_bvalid_raw;
  logic [3:0]                  dma0_bid_raw;
  logic [1:0]                  dma0_bresp_raw;
  logic                        dma0_arready_raw;
  logic                        dma0_rvalid_raw;
  logic [3:0]                  dma0_rid_raw;
  logic [63:0]                 dma0_rdata_raw;
  logic [1:0]                  dma0_rresp_raw;
  logic                        dma0_rlast_raw;

  logic                        dma1_awready_raw;
  logic                        dma1_wready_raw;
  logic                        dma1_bvalid_raw;
  logic [3:0]                  dma1_bid_raw;
  logic [1:0]                  dma1_bresp_raw;
  logic                        dma1_arready_raw;
  logic                        dma1_rvalid_raw;
  logic [3:0]                  dma1_rid_raw;
  logic [63:0]                 dma1_rdata_raw;
  logic [1:0]                  dma1_rresp_raw;
  logic                        dma1_rlast_raw;

  logic                        dma2_awready_raw;
  logic                        dma2_wready_raw;
  logic                        dma2_bvalid_raw;
  logic [3:0]                  dma2_bid_raw;
  logic [1:0]                  dma2_bresp_raw;
  logic                        dma2_arready_raw;
  logic                        dma2_rvalid_raw;
  logic [3:0]                  dma2_rid_raw;
  logic [63:0]                 dma2_rdata_raw;
  logic [1:0]                  dma2_rresp_raw;
  logic                        dma2_rlast_raw;

  logic                        dma3_awready_raw;
  logic                        dma3_wready_raw;
  logic                        dma3_bvalid_raw;
  logic [3:0]                  dma3_bid_raw;
  logic [1:0]                  dma3_bresp_raw;
  logic                        dma3_arready_raw;
  logic                        dma3_rvalid_raw;
  logic [3:0]                  dma3_rid_raw;
  logic [63:0]                 dma3_rdata_raw;
  logic [1:0]                  dma3_rresp_raw;
  logic                        dma3_rlast_raw;

  logic                        mem_awvalid_raw;
  logic [6:0]                  mem_awid_raw;
  logic [31:0]                 mem_awaddr_raw;
  logic [7:0]                  mem_awlen_raw;
  logic [2:0]                  mem_awsize_raw;
  logic [1:0]                  mem_awburst_raw;
  logic                        mem_wvalid_raw;
  logic [127:0]                mem_wdata_raw;
  logic [15:0]                 mem_wstrb_raw;
  logic                        mem_wlast_raw;
  logic                        mem_bready_raw;
  logic                        mem_arvalid_raw;
  logic [6:0]                  mem_arid_raw;
  logic [31:0]                 mem_araddr_raw;
  logic [7:0]                  mem_arlen_raw;
  logic [2:0]                  mem_arsize_raw;
  logic [1:0]                  mem_arburst_raw;
  logic                        mem_rready_raw;

  logic                  dma_idle_raw;
  logic                  mem_error_raw;
  logic                  lk_req_valid_raw;
  logic [ENTRY_W-1:0]    lk_req_entry_raw;
  logic [31:5]           lk_req_addr_raw;
  logic                  lk_req_write_raw;
  logic                  lk_req_full_raw;
  logic                  cl_valid_raw;
  logic [ENTRY_W-1:0]    cl_entry_raw;
  logic [1:0]            cl_cores_raw;
  logic [2:0]            cl_type_raw;
  logic [31:5]           cl_addr_raw;
  logic [255:0]          cl_data_raw;
  logic [31:0]           cl_mask_raw;
  logic [1:0]            evchk_busy_raw;
  logic [DMA_CHAINS-1:0] dma_scan_out_raw;

  // partition outputs after the clamps
  logic                  dma_idle;
  logic                  mem_error;
  logic                  lk_req_valid;
  logic [ENTRY_W-1:0]    lk_req_entry;
  logic [31:5]           lk_req_addr;
  logic                  lk_req_write;
  logic                  lk_req_full;
  logic                  cl_valid;
  logic [ENTRY_W-1:0]    cl_entry;
  logic [1:0]            cl_cores;
  logic [2:0]            cl_type;
  logic [31:5]           cl_addr;
  logic [255:0]          cl_data;
  logic [31:0]           cl_mask;
  logic [1:0]            evchk_busy;

  // partition inputs
  logic                  dma_rst_n;
  logic [3:0]            cfg_update_mode;
  logic                  cfg_quiesce;
  logic                  lk_req_ready;
  logic                  lk_rsp_valid;
  logic [ENTRY_W-1:0]    lk_rsp_entry;
  logic [1:0]            lk_rsp_kind;
  logic [1:0]            lk_rsp_cores;
  logic                  lk_wake;
  logic                  fwd_valid;
  logic [ENTRY_W-1:0]    fwd_entry;
  logic                  fwd_core;
  logic                  fwd_dirty;
  logic [1:0]            fwd_beat_valid;
  logic [3:0]            fwd_beat_resp;
  logic [127:0]          fwd_beat_data;
  logic [3:0]            fwd_beat_index;
  logic [1:0]            fwd_beat_last;
  logic [1:0]            fwd_held;
  logic [7:0]            fwd_held_select;
  logic [7:0]            fwd_line_select;
  logic                  cl_ready;
  logic                  cl_done_valid;
  logic [ENTRY_W-1:0]    cl_done_entry;
  logic [31:5]           evchk0_addr;
  logic [31:5]           evchk1_addr;
  logic [1:0]            evchk_hold;

  // power control and the partition's clock
  logic [6:0] clamp_pass;
  logic clamp_force;
  logic dma_clock_enable;
  logic dma_activity;
  logic dma_off;
  logic power_done;
  logic standby;
  logic tags_ready;

  assign dma_activity = dma0_awvalid | dma0_wvalid | dma0_arvalid
                      | dma1_awvalid | dma1_wvalid | dma1_arvalid
                      | dma2_awvalid | dma2_wvalid | dma2_arvalid
                      | dma3_awvalid | dma3_wvalid | dma3_arvalid
                      | mem_bvalid | mem_rvalid;

  scu_power u_power (
    .clk              (clk_sys),
    .rst_n            (sys_rst_n),
    .test_mode        (test_mode),
    .standby          (standby),
    .tags_ready       (tags_ready),
    .pwr_good         (pwr_good),
    .dma_idle         (dma_idle),
    .dma_activity     (dma_activity),
    .pwr_sw_en        (pwr_sw_en),
    .clamp_pass       (clamp_pass),
    .clamp_force      (clamp_force),
    .dma_rst_n        (dma_rst_n),
    .dma_clock_enable (dma_clock_enable),
    .cfg_quiesce      (cfg_quiesce),
    .dma_off          (dma_off),
    .power_done       (power_done)
  );

  clock_gate u_dma_clock_gate (
    .clk         (clk_sys),
    .enable      (dma_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (dma_clk)
  );

  // registers
  logic       parity_error;
  logic [7:0] parity_set;
  logic [3:0] parity_way;

  scu_regs u_regs (
    .hclk          (register_clk),
    .hrst_n        (hrst_n),
    .hlink_rst_n   (hlink_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .pwr_good      (pwr_good),
    .clk_sys       (clk_sys),
    .sys_rst_n     (sys_rst_n),
    .slink_rst_n   (slink_rst_n),
    .update_mode   (cfg_update_mode),
    .standby       (standby),
    .tags_ready    (tags_ready),
    .dma_off       (dma_off),
    .dma_idle      (dma_idle),
    .parity_error  (parity_error),
    .parity_set    (parity_set),
    .parity_way    (parity_way),
    .mem_error     (mem_error),
    .power_done    (power_done)
  );

  // DMA side
  fennel_dma u_dma (
    .clk_sys         (dma_clk),
    .rst_n           (dma_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:16-DMA_CHAINS]),
    .scan_out        (dma_scan_out_raw),
    .cfg_update_mode (cfg_update_mode),
    .cfg_quiesce     (cfg_quiesce),
    .dma_idle        (dma_idle_raw),
    .mem_error       (mem_error_raw),
    .lk_req_valid    (lk_req_valid_raw),
    .lk_req_ready    (lk_req_ready),
    .lk_req_entry    (lk_req_entry_raw),
    .lk_req_addr     (lk_req_addr_raw),
    .lk_req_write    (lk_req_write_raw),
    .lk_req_full     (lk_req_full_raw),
    .lk_rsp_valid    (lk_rsp_valid),
    .lk_rsp_entry    (lk_rsp_entry),
    .lk_rsp_kind     (lk_rsp_kind),
    .lk_rsp_cores    (lk_rsp_cores),
    .lk_wake         (lk_wake),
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
    .cl_valid        (cl_valid_raw),
    .cl_ready        (cl_ready),
    .cl_entry        (cl_entry_raw),
    .cl_cores        (cl_cores_raw),
    .cl_type         (cl_type_raw),
    .cl_addr         (cl_addr_raw),
    .cl_data         (cl_data_raw),
    .cl_mask         (cl_mask_raw),
    .cl_done_valid   (cl_done_valid),
    .cl_done_entry   (cl_done_entry),
    .evchk0_addr     (evchk0_addr),
    .evchk1_addr     (evchk1_addr),
    .evchk_hold      (evchk_hold),
    .evchk_busy      (evchk_busy_raw),
    .dma0_awvalid    (dma0_awvalid),
    .dma0_awready    (dma0_awready_raw),
    .dma0_awid       (dma0_awid),
    .dma0_awaddr     (dma0_awaddr),
    .dma0_awlen      (dma0_awlen),
    .dma0_awsize     (dma0_awsize),
    .dma0_awburst    (dma0_awburst),
    .dma0_awlock     (dma0_awlock),
    .dma0_wvalid     (dma0_wvalid),
    .dma0_wready     (dma0_wready_raw),
    .dma0_wdata      (dma0_wdata),
    .dma0_wstrb      (dma0_wstrb),
    .dma0_wlast      (dma0_wlast),
    .dma0_bvalid     (dma0_bvalid_raw),
    .dma0_bready     (dma0_bready),
    .dma0_bid        (dma0_bid_raw),
    .dma0_bresp      (dma0_bresp_raw),
    .dma0_arvalid    (dma0_arvalid),
    .dma0_arready    (dma0_arready_raw),
    .dma0_arid       (dma0_arid),
    .dma0_araddr     (dma0_araddr),
    .dma0_arlen      (dma0_arlen),
    .dma0_arsize     (dma0_arsize),
    .dma0_arburst    (dma0_arburst),
    .dma0_arlock     (dma0_arlock),
    .dma0_rvalid     (dma0_rvalid_raw),
    .dma0_rready     (dma0_rready),
    .dma0_rid        (dma0_rid_raw),
    .dma0_rdata      (dma0_rdata_raw),
    .dma0_rresp      (dma0_rresp_raw),
    .dma0_rlast      (dma0_rlast_raw),
    .dma1_awvalid    (dma1_awvalid),
    .dma1_awready    (dma1_awready_raw),
    .dma1_awid       (dma1_awid),
    .dma1_awaddr     (dma1_awaddr),
    .dma1_awlen      (dma1_awlen),
    .dma1_awsize     (dma1_awsize),
    .dma1_awburst    (dma1_awburst),
    .dma1_awlock     (dma1_awlock),
    .dma1_wvalid     (dma1_wvalid),
    .dma1_wready     (dma1_wready_raw),
    .dma1_wdata      (dma1_wdata),
    .dma1_wstrb      (dma1_wstrb),
    .dma1_wlast      (dma1_wlast),
    .dma1_bvalid     (dma1_bvalid_raw),
    .dma1_bready     (dma1_bready),
    .dma1_bid        (dma1_bid_raw),
    .dma1_bresp      (dma1_bresp_raw),
    .dma1_arvalid    (dma1_arvalid),
    .dma1_arready    (dma1_arready_raw),
    .dma1_arid       (dma1_arid),
    .dma1_araddr     (dma1_araddr),
    .dma1_arlen      (dma1_arlen),
    .dma1_arsize     (dma1_arsize),
    .dma1_arburst    (dma1_arburst),
    .dma1_arlock     (dma1_arlock),
    .dma1_rvalid     (dma1_rvalid_raw),
    .dma1_rready     (dma1_rready),
    .dma1_rid        (dma1_rid_raw),
    .dma1_rdata      (dma1_rdata_raw),
    .dma1_rresp      (dma1_rresp_raw),
    .dma1_rlast      (dma1_rlast_raw),
    .dma2_awvalid    (dma2_awvalid),
    .dma2_awready    (dma2_awready_raw),
    .dma2_awid       (dma2_awid),
    .dma2_awaddr     (dma2_awaddr),
    .dma2_awlen      (dma2_awlen),
    .dma2_awsize     (dma2_awsize),
    .dma2_awburst    (dma2_awburst),
    .dma2_awlock     (dma2_awlock),
    .dma2_wvalid     (dma2_wvalid),
    .dma2_wready     (dma2_wready_raw),
    .dma2_wdata      (dma2_wdata),
    .dma2_wstrb      (dma2_wstrb),
    .dma2_wlast      (dma2_wlast),
    .dma2_bvalid     (dma2_bvalid_raw),
    .dma2_bready     (dma2_bready),
    .dma2_bid        (dma2_bid_raw),
    .dma2_bresp      (dma2_bresp_raw),
    .dma2_arvalid    (dma2_arvalid),
    .dma2_arready    (dma2_arready_raw),
    .dma2_arid       (dma2_arid),
    .dma2_araddr     (dma2_araddr),
    .dma2_arlen      (dma2_arlen),
    .dma2_arsize     (dma2_arsize),
    .dma2_arburst    (dma2_arburst),
    .dma2_arlock     (dma2_arlock),
    .dma2_rvalid     (dma2_rvalid_raw),
    .dma2_rready     (dma2_rready),
    .dma2_rid        (dma2_rid_raw),
    .dma2_rdata      (dma2_rdata_raw),
    .dma2_rresp      (dma2_rresp_raw),
    .dma2_rlast      (dma2_rlast_raw),
    .dma3_awvalid    (dma3_awvalid),
    .dma3_awready    (dma3_awready_raw),
    .dma3_awid       (dma3_awid),
    .dma3_awaddr     (dma3_awaddr),
    .dma3_awlen      (dma3_awlen),
    .dma3_awsize     (dma3_awsize),
    .dma3_awburst    (dma3_awburst),
    .dma3_awlock     (dma3_awlock),
    .dma3_wvalid     (dma3_wvalid),
    .dma3_wready     (dma3_wready_raw),
    .dma3_wdata      (dma3_wdata),
    .dma3_wstrb      (dma3_wstrb),
    .dma3_wlast      (dma3_wlast),
    .dma3_bvalid     (dma3_bvalid_raw),
    .dma3_bready     (dma3_bready),
    .dma3_bid        (dma3_bid_raw),
    .dma3_bresp      (dma3_bresp_raw),
    .dma3_arvalid    (dma3_arvalid),
    .dma3_arready    (dma3_arready_raw),
    .dma3_arid       (dma3_arid),
    .dma3_araddr     (dma3_araddr),
    .dma3_arlen      (dma3_arlen),
    .dma3_arsize     (dma3_arsize),
    .dma3_arburst    (dma3_arburst),
    .dma3_arlock     (dma3_arlock),
    .dma3_rvalid     (dma3_rvalid_raw),
    .dma3_rready     (dma3_rready),
    .dma3_rid        (dma3_rid_raw),
    .dma3_rdata      (dma3_rdata_raw),
    .dma3_rresp      (dma3_rresp_raw),
    .dma3_rlast      (dma3_rlast_raw),
    .mem_awvalid     (mem_awvalid_raw),
    .mem_awready     (mem_awready),
    .mem_awid        (mem_awid_raw),
    .mem_awaddr      (mem_awaddr_raw),
    .mem_awlen       (mem_awlen_raw),
    .mem_awsize      (mem_awsize_raw),
    .mem_awburst     (mem_awburst_raw),
    .mem_wvalid      (mem_wvalid_raw),
    .mem_wready      (mem_wready),
    .mem_wdata       (mem_wdata_raw),
    .mem_wstrb       (mem_wstrb_raw),
    .mem_wlast       (mem_wlast_raw),
    .mem_bvalid      (mem_bvalid),
    .mem_bready      (mem_bready_raw),
    .mem_bid         (mem_bid),
    .mem_bresp       (mem_bresp),
    .mem_arvalid     (mem_arvalid_raw),
    .mem_arready     (mem_arready),
    .mem_arid        (mem_arid_raw),
    .mem_araddr      (mem_araddr_raw),
    .mem_arlen       (mem_arlen_raw),
    .mem_arsize      (mem_arsize_raw),
    .mem_arburst     (mem_arburst_raw),
    .mem_rvalid      (mem_rvalid),
    .mem_rready      (mem_rready_raw),
    .mem_rid         (mem_rid),
    .mem_rdata       (mem_rdata),
    .mem_rresp       (mem_rresp),
    .mem_rlast       (mem_rlast)
  );

  // clamps on every partition output; dma_idle reads high while the partition is off
  clamp_or u_clamp_idle (
    .data_in    (dma_idle_raw),
    .force_high (clamp_force),
    .data_out   (dma_idle)
  );

  clamp_and #(
    .WIDTH (ENTRY_W + 2 * 27 + ENTRY_W + 256 + 32 + 12)
  ) u_clamp_link (
    .data_in  ({mem_error_raw, lk_req_valid_raw, lk_req_entry_raw, lk_req_addr_raw, lk_req_write_raw,
                lk_req_full_raw, cl_valid_raw, cl_entry_raw, cl_cores_raw, cl_type_raw, cl_addr_raw, cl_data_raw,
                cl_mask_raw, evchk_busy_raw}),
    .pass     (clamp_pass[0]),
    .data_out ({mem_error, lk_req_valid, lk_req_entry, lk_req_addr, lk_req_write, lk_req_full, cl_valid, cl_entry,
                cl_cores, cl_type, cl_addr, cl_data, cl_mask, evchk_busy})
  );

  clamp_and #(
    .WIDTH (DMA_CHAINS)
  ) u_clamp_scan (
    .data_in  (dma_scan_out_raw),
    .pass     (clamp_pass[1]),
    .data_out (scan_out[15:16-DMA_CHAINS])
  );

  // the top's own chains are stitched in layout
  assign scan_out[15-DMA_CHAINS:0] = '0;

  clamp_and #(
    .WIDTH (82)
  ) u_clamp_dma0 (
    .data_in  ({dma0_awready_raw, dma0_wready_raw, dma0_bvalid_raw, dma0_bid_raw, dma0_bresp_raw,
                dma0_arready_raw, dma0_rvalid_raw, dma0_rid_raw, dma0_rdata_raw, dma0_rresp_raw, dma0_rlast_raw}),
    .pass     (clamp_pass[2]),
    .data_out ({dma0_awready, dma0_wready, dma0_bvalid, dma0_bid, dma0_bresp, dma0_arready, dma0_rvalid,
                dma0_rid, dma0_rdata, dma0_rresp, dma0_rlast})
  );

  clamp_and #(
    .WIDTH (82)
  ) u_clamp_dma1 (
    .data_in  ({dma1_awready_raw, dma1_wready_raw, dma1_bvalid_raw, dma1_bid_raw, dma1_bresp_raw,
                dma1_arready_raw, dma1_rvalid_raw, dma1_rid_raw, dma1_rdata_raw, dma1_rresp_raw, dma1_rlast_raw}),
    .pass     (clamp_pass[3]),
    .data_out ({dma1_awready, dma1_wready, dma1_bvalid, dma1_bid, dma1_bresp, dma1_arready, dma1_rvalid,
                dma1_rid, dma1_rdata, dma1_rresp, dma1_rlast})
  );

  clamp_and #(
    .WIDTH (82)
  ) u_clamp_dma2 (
    .data_in  ({dma2_awready_raw, dma2_wready_raw, dma2_bvalid_raw, dma2_bid_raw, dma2_bresp_raw,
                dma2_arready_raw, dma2_rvalid_raw, dma2_rid_raw, dma2_rdata_raw, dma2_rresp_raw, dma2_rlast_raw}),
    .pass     (clamp_pass[4]),
    .data_out ({dma2_awready, dma2_wready, dma2_bvalid, dma2_bid, dma2_bresp, dma2_arready, dma2_rvalid,
                dma2_rid, dma2_rdata, dma2_rresp, dma2_rlast})
  );

  clamp_and #(
    .WIDTH (82)
  ) u_clamp_dma3 (
    .data_in  ({dma3_awready_raw, dma3_wready_raw, dma3_bvalid_raw, dma3_bid_raw, dma3_bresp_raw,
                dma3_arready_raw, dma3_rvalid_raw, dma3_rid_raw, dma3_rdata_raw, dma3_rresp_raw, dma3_rlast_raw}),
    .pass     (clamp_pass[5]),
    .data_out ({dma3_awready, dma3_wready, dma3_bvalid, dma3_bid, dma3_bresp, dma3_arready, dma3_rvalid,
                dma3_rid, dma3_rdata, dma3_rresp, dma3_rlast})
  );

  clamp_and #(
    .WIDTH (254)
  ) u_clamp_mem (
    .data_in  ({mem_awvalid_raw, mem_awid_raw, mem_awaddr_raw, mem_awlen_raw, mem_awsize_raw, mem_awburst_raw,
                mem_wvalid_raw, mem_wdata_raw, mem_wstrb_raw, mem_wlast_raw, mem_bready_raw, mem_arvalid_raw,
                mem_arid_raw, mem_araddr_raw, mem_arlen_raw, mem_arsize_raw, mem_arburst_raw, mem_rready_raw}),
    .pass     (clamp_pass[6]),
    .data_out ({mem_awvalid, mem_awid, mem_awaddr, mem_awlen, mem_awsize, mem_awburst, mem_wvalid, mem_wdata,
                mem_wstrb, mem_wlast, mem_bready, mem_arvalid, mem_arid, mem_araddr, mem_arlen, mem_arsize,
                mem_arburst, mem_rready})
  );

  // tag pipeline, core events and snoop engines
  localparam int CLOSE_SLOTS = 4;
  localparam int CLOSE_W = $clog2(CLOSE_SLOTS);
  localparam int REQUEST_DEPTH = 8;

  logic [1:0]                    head_eligible;
  logic [1:0]                    head_cancel;
  logic [1:0][2:0]               head_type;
  logic [1:0][31:5]              head_line;
  logic [1:0][2:0]               head_way;
  logic [1:0]                    head_issue;
  logic [31:5]                   lookup_line;
  logic [1:0]                    lookup_pending;
  logic [1:0]                    completion;
  logic [1:0]                    request_valid;
  logic [1:0][2:0]               request_type;
  logic [31:5]                   request_line;
  logic [ENTRY_W-1:0]            request_entry;
  logic [1:0][REQUEST_DEPTH-1:0] request_used;
  logic [1:0]                    close_invalidate;
  logic [1:0][31:5]              close_line;
  logic [1:0]                    close_valid;
  logic [1:0][2:0]               close_type;
  logic [1:0]                    close_update;
  logic [1:0][31:5]              close_addr;
  logic [1:0][CLOSE_W-1:0]       close_slot;
  logic [1:0][255:0]             close_data;
  logic [1:0][31:0]              close_mask;
  logic [1:0]                    close_pop;
  logic [1:0]                    close_accept;
  logic [1:0][CLOSE_W-1:0]       close_accept_slot;
  logic [1:0]                    small_valid;
  logic [1:0][ENTRY_W-1:0]       small_entry;
  logic [1:0]                    small_pop;
  logic [1:0]                    line_valid;
  logic [1:0]                    line_urgent;
  logic [1:0]                    line_valid_next;
  logic [1:0]                    line_urgent_next;
  logic [1:0][ENTRY_W-1:0]       line_entry;
  logic [1:0]                    line_grant;

  scu_tag #(
    .REQUEST_DEPTH (REQUEST_DEPTH)
  ) u_tag (
    .clk            (clk_sys),
    .rst_n          (tag_rst_n),
    .test_mode      (test_mode),
    .tags_ready     (tags_ready),
    .lk_req_valid   (lk_req_valid),
    .lk_req_ready   (lk_req_ready),
    .lk_req_entry   (lk_req_entry),
    .lk_req_addr    (lk_req_addr),
    .lk_req_write   (lk_req_write),
    .lk_req_full    (lk_req_full),
    .lk_rsp_valid   (lk_rsp_valid),
    .lk_rsp_entry   (lk_rsp_entry),
    .lk_rsp_kind    (lk_rsp_kind),
    .lk_rsp_cores   (lk_rsp_cores),
    .lk_wake        (lk_wake),
    .head_eligible  (head_eligible),
    .head_cancel    (head_cancel),
    .head_type      (head_type),
    .head_line      (head_line),
    .head_way       (head_way),
    .head_issue     (head_issue),
    .lookup_line    (lookup_line),
    .lookup_pending (lookup_pending),
    .completion     (completion),
    .request_valid  (request_valid),
    .request_type   (request_type),
    .request_line   (request_line),
    .request_entry  (request_entry),
    .request_used   (request_used),
    .parity_error   (parity_error),
    .parity_set     (parity_set),
    .parity_way     (parity_way)
  );

  scu_event u_event0 (
    .clk              (clk_sys),
    .rst_n            (sys_rst_n),
    .tags_ready       (tags_ready),
    .evt_valid        (core0_evt_valid),
    .evt_ready        (core0_evt_ready),
    .evt_type         (core0_evt_type),
    .evt_addr         (core0_evt_addr),
    .evt_way          (core0_evt_way),
    .evt_done_valid   (core0_evt_done_valid),
    .evt_done_type    (core0_evt_done_type),
    .evt_done_addr    (core0_evt_done_addr),
    .ack_valid        (core0_ack_valid),
    .ack_cancel       (core0_ack_cancel),
    .evchk_addr       (evchk0_addr),
    .evchk_hold       (evchk_hold[0]),
    .evchk_busy       (evchk_busy[0]),
    .head_eligible    (head_eligible[0]),
    .head_cancel      (head_cancel[0]),
    .head_type        (head_type[0]),
    .head_line        (head_line[0]),
    .head_way         (head_way[0]),
    .head_issue       (head_issue[0]),
    .lookup_line      (lookup_line),
    .lookup_pending   (lookup_pending[0]),
    .close_invalidate (close_invalidate[0]),
    .close_line       (close_line[0]),
    .close_ready      (core0_snp_ready),
    .completion       (completion[0])
  );

  scu_snoop #(
    .CLOSE_W       (CLOSE_W),
    .REQUEST_DEPTH (REQUEST_DEPTH)
  ) u_snoop0 (
    .clk                 (clk_sys),
    .rst_n               (sys_rst_n),
    .test_mode           (test_mode),
    .request_valid       (request_valid[0]),
    .request_type        (request_type[0]),
    .request_line        (request_line),
    .request_entry       (request_entry),
    .request_used        (request_used[0]),
    .close_valid         (close_valid[0]),
    .close_type          (close_type[0]),
    .close_update        (close_update[0]),
    .close_addr          (close_addr[0]),
    .close_slot          (close_slot[0]),
    .close_data          (close_data[0]),
    .close_mask          (close_mask[0]),
    .close_pop           (close_pop[0]),
    .snp_valid           (core0_snp_valid),
    .snp_ready           (core0_snp_ready),
    .snp_type            (core0_snp_type),
    .snp_addr            (core0_snp_addr),
    .snp_data            (core0_snp_data),
    .snp_strb            (core0_snp_strb),
    .snp_last            (core0_snp_last),
    .rsp_valid           (core0_rsp_valid),
    .rsp_resp            (core0_rsp_resp),
    .rsp_data            (core0_rsp_data),
    .rsp_last            (core0_rsp_last),
    .close_accept        (close_accept[0]),
    .close_accept_slot   (close_accept_slot[0]),
    .close_invalidate    (close_invalidate[0]),
    .close_line          (close_line[0]),
    .small_valid         (small_valid[0]),
    .small_entry         (small_entry[0]),
    .small_pop           (small_pop[0]),
    .line_valid          (line_valid[0]),
    .line_urgent         (line_urgent[0]),
    .line_valid_next     (line_valid_next[0]),
    .line_urgent_next    (line_urgent_next[0]),
    .line_entry          (line_entry[0]),
    .line_grant          (line_grant[0]),
    .beat_valid          (fwd_beat_valid[0]),
    .beat_resp           (fwd_beat_resp[1:0]),
    .beat_data           (fwd_beat_data[63:0]),
    .beat_index          (fwd_beat_index[1:0]),
    .beat_line_last      (fwd_beat_last[0]),
    .held                (fwd_held[0]),
    .held_select         (fwd_held_select[3:0])
  );

  scu_event u_event1 (
    .clk              (clk_sys),
    .rst_n            (sys_rst_n),
    .tags_ready       (tags_ready),
    .evt_valid        (core1_evt_valid),
    .evt_ready        (core1_evt_ready),
    .evt_type         (core1_evt_type),
    .evt_addr         (core1_evt_addr),
    .evt_way          (core1_evt_way),
    .evt_done_valid   (core1_evt_done_valid),
    .evt_done_type    (core1_evt_done_type),
    .evt_done_addr    (core1_evt_done_addr),
    .ack_valid        (core1_ack_valid),
    .ack_cancel       (core1_ack_cancel),
    .evchk_addr       (evchk1_addr),
    .evchk_hold       (evchk_hold[1]),
    .evchk_busy       (evchk_busy[1]),
    .head_eligible    (head_eligible[1]),
    .head_cancel      (head_cancel[1]),
    .head_type        (head_type[1]),
    .head_line        (head_line[1]),
    .head_way         (head_way[1]),
    .head_issue       (head_issue[1]),
    .lookup_line      (lookup_line),
    .lookup_pending   (lookup_pending[1]),
    .close_invalidate (close_invalidate[1]),
    .close_line       (close_line[1]),
    .close_ready      (core1_snp_ready),
    .completion       (completion[1])
  );

  scu_snoop #(
    .CLOSE_W       (CLOSE_W),
    .REQUEST_DEPTH (REQUEST_DEPTH)
  ) u_snoop1 (
    .clk                 (clk_sys),
    .rst_n               (sys_rst_n),
    .test_mode           (test_mode),
    .request_valid       (request_valid[1]),
    .request_type        (request_type[1]),
    .request_line        (request_line),
    .request_entry       (request_entry),
    .request_used        (request_used[1]),
    .close_valid         (close_valid[1]),
    .close_type          (close_type[1]),
    .close_update        (close_update[1]),
    .close_addr          (close_addr[1]),
    .close_slot          (close_slot[1]),
    .close_data          (close_data[1]),
    .close_mask          (close_mask[1]),
    .close_pop           (close_pop[1]),
    .snp_valid           (core1_snp_valid),
    .snp_ready           (core1_snp_ready),
    .snp_type            (core1_snp_type),
    .snp_addr            (core1_snp_addr),
    .snp_data            (core1_snp_data),
    .snp_strb            (core1_snp_strb),
    .snp_last            (core1_snp_last),
    .rsp_valid           (core1_rsp_valid),
    .rsp_resp            (core1_rsp_resp),
    .rsp_data            (core1_rsp_data),
    .rsp_last            (core1_rsp_last),
    .close_accept        (close_accept[1]),
    .close_accept_slot   (close_accept_slot[1]),
    .close_invalidate    (close_invalidate[1]),
    .close_line          (close_line[1]),
    .small_valid         (small_valid[1]),
    .small_entry         (small_entry[1]),
    .small_pop           (small_pop[1]),
    .line_valid          (line_valid[1]),
    .line_urgent         (line_urgent[1]),
    .line_valid_next     (line_valid_next[1]),
    .line_urgent_next    (line_urgent_next[1]),
    .line_entry          (line_entry[1]),
    .line_grant          (line_grant[1]),
    .beat_valid          (fwd_beat_valid[1]),
    .beat_resp           (fwd_beat_resp[3:2]),
    .beat_data           (fwd_beat_data[127:64]),
    .beat_index          (fwd_beat_index[3:2]),
    .beat_line_last      (fwd_beat_last[1]),
    .held                (fwd_held[1]),
    .held_select         (fwd_held_select[7:4])
  );

  scu_link #(
    .CLOSE_SLOTS (CLOSE_SLOTS),
    .CLOSE_W     (CLOSE_W)
  ) u_link (
    .clk                 (clk_sys),
    .rst_n               (sys_rst_n),
    .test_mode           (test_mode),
    .cl_valid            (cl_valid),
    .cl_ready            (cl_ready),
    .cl_entry            (cl_entry),
    .cl_cores            (cl_cores),
    .cl_type             (cl_type),
    .cl_addr             (cl_addr),
    .cl_data             (cl_data),
    .cl_mask             (cl_mask),
    .cl_done_valid       (cl_done_valid),
    .cl_done_entry       (cl_done_entry),
    .close_valid         (close_valid),
    .close_type          (close_type),
    .close_update        (close_update),
    .close_addr          (close_addr),
    .close_slot          (close_slot),
    .close_data          (close_data),
    .close_mask          (close_mask),
    .close_pop           (close_pop),
    .close_accept        (close_accept),
    .close_accept_slot   (close_accept_slot),
    .fwd_valid           (fwd_valid),
    .fwd_entry           (fwd_entry),
    .fwd_core            (fwd_core),
    .fwd_dirty           (fwd_dirty),
    .line_select         (fwd_line_select),
    .small_valid         (small_valid),
    .small_entry         (small_entry),
    .small_pop           (small_pop),
    .line_valid          (line_valid),
    .line_urgent         (line_urgent),
    .line_valid_next     (line_valid_next),
    .line_urgent_next    (line_urgent_next),
    .line_entry          (line_entry),
    .line_grant          (line_grant)
  );

endmodule

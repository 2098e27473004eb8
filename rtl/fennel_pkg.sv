// Fennel-SCU shared sizes and message codes
package fennel_pkg;

  // line and address split
  localparam int ADDR_W = 32;
  localparam int LINE_W = 27;              // addr[31:5]
  localparam int SET_W = 8;                // addr[12:5]
  localparam int TAG_W = 19;               // addr[31:13]

  // ordering table
  localparam int ORDER_ENTRIES = 112;
  localparam int ENTRY_W = 7;
  localparam int MERGE_LINES = 22;

  // duplicate tags
  localparam int WAYS = 6;                 // per core: ways 0-3 data, 4-5 instruction
  localparam int CORES = 2;

  // pending core fills and write-backs, per core
  localparam int PENDING_FILLS = 4;
  localparam int PENDING_WRITEBACKS = 4;

  // scan chains inside the partition
  localparam int DMA_CHAINS = 14;

  // duplicate tag states
  localparam logic [1:0] TAG_INVALID = 2'd0;
  localparam logic [1:0] TAG_SHARED = 2'd1;
  localparam logic [1:0] TAG_OWNED = 2'd2;

  // snoop request types (coreN_snp_type)
  localparam logic [2:0] SNP_READ = 3'd0;
  localparam logic [2:0] SNP_HOLD = 3'd1;
  localparam logic [2:0] SNP_HOLD_DATA = 3'd2;
  localparam logic [2:0] SNP_CLOSE_INVALIDATE = 3'd3;
  localparam logic [2:0] SNP_CLOSE_UPDATE = 3'd4;
  localparam logic [2:0] SNP_RELEASE = 3'd5;

  // snoop responses (coreN_rsp_resp)
  localparam logic [1:0] RSP_MISS = 2'd0;
  localparam logic [1:0] RSP_HIT = 2'd1;
  localparam logic [1:0] RSP_DATA = 2'd2;

  // core events (coreN_evt_type)
  localparam logic [2:0] EVT_FILL_SHARED = 3'd0;
  localparam logic [2:0] EVT_FILL_OWNED = 3'd1;
  localparam logic [2:0] EVT_UPGRADE = 3'd2;
  localparam logic [2:0] EVT_EVICT = 3'd3;
  localparam logic [2:0] EVT_WRITEBACK = 3'd4;

  // completion events (coreN_evt_done_type)
  localparam logic DONE_FILL = 1'b0;
  localparam logic DONE_WRITEBACK = 1'b1;

  // lookup results (lk_rsp_kind), partition side
  localparam logic [1:0] LOOKUP_NONE = 2'd0;     // no core holds the line
  localparam logic [1:0] LOOKUP_SNOOP = 2'd1;    // snoops sent to lk_rsp_cores
  localparam logic [1:0] LOOKUP_RETRY = 2'd2;    // pending fill or write-back met

  // AXI responses
  localparam logic [1:0] AXI_OKAY = 2'b00;
  localparam logic [1:0] AXI_SLVERR = 2'b10;

endpackage

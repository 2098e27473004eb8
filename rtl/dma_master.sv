// AXI4 128-bit memory master: two-beat line reads and writes, each tagged with its ordering entry
module dma_master
  import fennel_pkg::*;
(
  input  logic                   clk_sys,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // reads of the ordering table
  input  logic                   ar_valid,
  output logic                   ar_ready,
  input  logic [ENTRY_W-1:0]     ar_entry,
  input  logic [31:5]            ar_line,

  // merged lines
  output logic                   line_room,
  input  logic                   line_start,
  input  logic [ENTRY_W-1:0]     start_entry,
  input  logic [31:5]            start_line,
  input  logic                   line_valid,
  input  logic [255:0]           line_data,
  input  logic [31:0]            line_strb,

  // read data and write responses, registered
  output logic                   memr_valid,
  output logic [ENTRY_W-1:0]     memr_entry,
  output logic                   memr_beat,
  output logic [127:0]           memr_data,
  output logic                   memr_error,
  output logic                   memb_valid,
  output logic [ENTRY_W-1:0]     memb_entry,
  output logic                   memb_error,
  output logic                   mem_error,

  // write address
  output logic                   mem_awvalid,
  input  logic                   mem_awready,
  output logic [6:0]             mem_awid,
  output logic [31:0]            mem_awaddr,
  output logic [7:0]             mem_awlen,
  output logic [2:0]             mem_awsize,
  output logic [1:0]             mem_awburst,

  // write data
  output logic                   mem_wvalid,
  input  logic                   mem_wready,
  output logic [127:0]           mem_wdata,
  output logic [15:0]            mem_wstrb,
  output logic                   mem_wlast,

  // write response
  input  logic                   mem_bvalid,
  output logic                   mem_bready,
  input  logic [6:0]             mem_bid,
  input  logic                   mem_berror,

  // read address
  output logic                   mem_arvalid,
  input  logic                   mem_arready,
  output logic [6:0]             mem_arid,
  output logic [31:0]            mem_araddr,
  output logic [7:0]             mem_arlen,
  output logic [2:0]             mem_arsize,
  output logic [1:0]             mem_arburst,

  // read data
  input  logic                   mem_rvalid,
  output logic                   mem_rready,
  input  logic [6:0]             mem_rid,
  input  logic [127:0]           mem_rdata,
  input  logic                   mem_rerror,
  input  logic                   mem_rlast,

  output logic                   idle
);

  // A line is counted for six cycles, from its merge job to its second W beat, so four lines cover one line every
  // two cycles with a line to spare.
  localparam int LINES = 4;

  // every transaction is one line in two 16-byte INCR beats
  assign mem_awlen = 8'd1;
  assign mem_awsize = 3'd4;
  assign mem_awburst = 2'b01;
  assign mem_arlen = 8'd1;
  assign mem_arsize = 3'd4;
  assign mem_arburst = 2'b01;

  // read address: a new one is taken only into an empty register, to keep arready off the table's pick
  assign ar_ready = !mem_arvalid;

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      mem_arvalid <= 1'b0;
    end else if (ar_valid && ar_ready) begin
      mem_arvalid <= 1'b1;
    end else if (mem_arready) begin
      mem_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_sys) begin
    if (ar_valid && ar_ready) begin
      mem_arid <= ar_entry;
      mem_araddr <= {ar_line, 5'b00000};
    end
  end

  // A write's AW is queued when its merge starts, so it is taken well before the line's data arrives. AW and W
  // both leave in the order of the merges.
  logic [ENTRY_W-1:0] aq_entry [LINES];
  logic [26:0]        aq_line [LINES];
  logic [1:0]         aq_head;
  logic [1:0]         aq_tail;
  logic [2:0]         aq_used;
  logic [2:0]         aw_taken;

  always_ff @(posedge clk_sys) begin
    if (line_start) begin
      aq_entry[aq_tail] <= start_entry;
      aq_line[aq_tail] <= start_line;
    end
  end


  // merged lines, each behind its own clock gate
  logic [255:0] q_data [LINES];
  logic [31:0]  q_strb [LINES];
  logic [1:0]   q_tail;
  logic [1:0]   q_w;
  logic [2:0]   q_used;
  logic [2:0]   inflight;

  for (genvar i = 0; i < LINES; i++) begin : g_line
    logic line_clk;

    clock_gate u_gate (
      .clk         (clk_sys),
      .enable      (line_valid && (q_tail == 2'(i))),
      .test_enable (test_mode),
      .gated_clk   (line_clk)
    );

    logic [255:0] data_q;
    logic [31:0]  strb_q;

    always_ff @(posedge line_clk) begin
      data_q <= line_data;
      strb_q <= line_strb;
    end

    assign q_data[i] = data_q;
    assign q_strb[i] = strb_q;
  end

  // A line's first W beat goes only after its AW was taken, and the line leaves the queue with its second beat.
  // The readies only enable the AW and W registers and set flags of what was sent. The counts take those flags a
  // cycle later, and every decision uses the counts with the flags applied, so no ready reaches a count.
  logic       upper_valid;
  logic       aw_free;
  logic       w_free;
  logic       w_ready_line;
  logic       aw_loaded;
  logic       aw_sent;
  logic       lower_sent;
  logic       line_sent;
  logic [2:0] aq_now;
  logic [1:0] aq_head_now;
  logic [2:0] aw_taken_now;
  logic [2:0] q_now;
  logic [1:0] q_w_now;

  assign aq_now = aq_used - {2'b00, aw_loaded};
  assign aq_head_now = aq_head + {1'b0, aw_loaded};
  assign aw_taken_now = aw_taken + {2'b00, aw_sent} - {2'b00, lower_sent};
  assign q_now = q_used - {2'b00, line_sent};
  assign q_w_now = q_w + {1'b0, line_sent};

  assign aw_free = !mem_awvalid || mem_awready;
  assign w_free = !mem_wvalid || mem_wready;
  assign w_ready_line = (q_now != 3'd0) && (aw_taken_now != 3'd0) && !upper_valid;
  assign line_room = (q_now + inflight + {2'b00, line_start}) < 3'(LINES);

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      aq_head <= '0;
      aq_tail <= '0;
      aq_used <= '0;
      aw_taken <= '0;
      q_tail <= '0;
      q_w <= '0;
      q_used <= '0;
      inflight <= '0;
      aw_loaded <= 1'b0;
      aw_sent <= 1'b0;
      lower_sent <= 1'b0;
      line_sent <= 1'b0;
      mem_awvalid <= 1'b0;
      mem_wvalid <= 1'b0;
      upper_valid <= 1'b0;
    end else begin
      if (line_start) begin
        aq_tail <= aq_tail + 2'd1;
      end
      aq_head <= aq_head_now;
      aq_used <= aq_now + {2'b00, line_start};
      aw_taken <= aw_taken_now;
      if (line_valid) begin
        q_tail <= q_tail + 2'd1;
      end
      q_w <= q_w_now;
      q_used <= q_now + {2'b00, line_valid};
      inflight <= inflight + {2'b00, line_start} - {2'b00, line_valid};
      aw_loaded <= aw_free && (aq_now != 3'd0);
      aw_sent <= mem_awvalid && mem_awready;
      lower_sent <= w_free && w_ready_line;
      line_sent <= w_free && upper_valid;
      if (aw_free) begin
        mem_awvalid <= (aq_now != 3'd0);
      end
      if (w_free) begin
        mem_wvalid <= w_ready_line || upper_valid;
        upper_valid <= w_ready_line;
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    if (aw_free) begin
      mem_awid <= aq_entry[aq_head_now];
      mem_awaddr <= {aq_line[aq_head_now], 5'b00000};
    end
    if (w_free) begin
      mem_wdata <= upper_valid ? q_data[q_w_now][255:128] : q_data[q_w_now][127:0];
      mem_wstrb <= upper_valid ? q_strb[q_w_now][31:16] : q_strb[q_w_now][15:0];
      mem_wlast <= upper_valid;
    end
  end

  // responses are registered at the boundary and always taken, except in reset and the cycle after it
  logic responses_open;

  assign mem_bready = responses_open;
  assign mem_rready = responses_open;

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      responses_open <= 1'b0;
      memr_valid <= 1'b0;
      memb_valid <= 1'b0;
      mem_error <= 1'b0;
    end else begin
      responses_open <= 1'b1;
      memr_valid <= mem_rvalid && mem_rready;
      memb_valid <= mem_bvalid && mem_bready;
      mem_error <= (memr_valid && memr_error) || (memb_valid && memb_error);
    end
  end

  always_ff @(posedge clk_sys) begin
    if (mem_rvalid) begin
      memr_entry <= mem_rid;
      memr_beat <= mem_rlast;
      memr_data <= mem_rdata;
      memr_error <= mem_rerror;
    end
    if (mem_bvalid) begin
      memb_entry <= mem_bid;
      memb_error <= mem_berror;
    end
  end

  assign idle = (q_now == 3'd0) && (inflight == 3'd0) && (aq_now == 3'd0) && (aw_taken_now == 3'd0) && !mem_awvalid
                && !mem_wvalid && !upper_valid && !mem_arvalid && !memr_valid && !memb_valid;

endmodule

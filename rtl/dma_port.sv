// AXI4 slave port of the DMA side.
// Bursts are split into line operations that enter the ordering table, and the entry that each one gets is kept in
// per-direction rings in arrival order. W beats are walked against the write ring and handed to the staging buffer,
// R beats are read from the staging buffer one word at a time once the head read's line is there, and B responses
// leave in AW order once every line of the burst has completed.
module dma_port
  import fennel_pkg::*;
(
  input  logic                   clk_sys,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   cfg_quiesce,

  // write address
  input  logic                   awvalid,
  output logic                   awready,
  input  logic [3:0]             awid,
  input  logic [31:0]            awaddr,
  input  logic [7:0]             awlen,
  input  logic [1:0]             awsize,
  input  logic [1:0]             awburst,

  // write data
  input  logic                   wvalid,
  output logic                   wready,
  input  logic [63:0]            wdata,
  input  logic [7:0]             wstrb,

  // write response
  output logic                   bvalid,
  input  logic                   bready,
  output logic [3:0]             bid,
  output logic [1:0]             bresp,

  // read address
  input  logic                   arvalid,
  output logic                   arready,
  input  logic [3:0]             arid,
  input  logic [31:0]            araddr,
  input  logic [7:0]             arlen,
  input  logic [1:0]             arsize,
  input  logic [1:0]             arburst,

  // read data
  output logic                   rvalid,
  input  logic                   rready,
  output logic [3:0]             rid,
  output logic [63:0]            rdata,
  output logic [1:0]             rresp,
  output logic                   rlast,

  // line operations into the ordering table
  output logic                   rd_op_valid,
  input  logic                   rd_op_ready,
  output logic [31:5]            rd_op_line,
  output logic                   wr_op_valid,
  input  logic                   wr_op_ready,
  output logic [31:5]            wr_op_line,
  output logic [5:0]             wr_op_tag,
  input  logic [ENTRY_W-1:0]     alloc_entry,

  // W beats into the staging buffer
  output logic                   wbeat_valid,
  input  logic                   wbeat_ready,
  output logic [ENTRY_W-1:0]     wbeat_entry,
  output logic [1:0]             wbeat_word,
  output logic [63:0]            wbeat_data,
  output logic [7:0]             wbeat_strb,
  output logic                   wdone_valid,
  output logic [ENTRY_W-1:0]     wdone_entry,

  // write completions from the ordering table
  input  logic                   wcomp_valid,
  input  logic [5:0]             wcomp_tag,
  input  logic                   wcomp_error,

  // read lines
  input  logic [2**ENTRY_W-1:0]  line_ready,
  input  logic [2**ENTRY_W-1:0]  line_error,
  output logic                   rbeat_valid,
  input  logic                   rbeat_ready,
  output logic [ENTRY_W-1:0]     rbeat_entry,
  output logic [1:0]             rbeat_word,
  input  logic                   rbeat_back,
  input  logic [63:0]            rbeat_data,
  output logic                   rdone_valid,
  output logic [ENTRY_W-1:0]     rdone_entry,

  output logic                   idle
);

  // A read holds its ring slot for about 170 cycles, from its grant through the memory round trip to its last R
  // beat. One line every two cycles over four ports then needs 0.125 x 170 = 22 slots a port, and the ring takes
  // a new operation only with two slots free, so 32 slots leave margin for 190-cycle reads.
  localparam int READ_OPS = 32;
  localparam int RQ_W = $clog2(READ_OPS);
  localparam int WRITE_OPS = 4;
  localparam int RESPONSES = 64;
  localparam int RBUF = 3;
  localparam int WQ_W = $clog2(WRITE_OPS);

  // burst splitters
  logic        aw_op_valid;
  logic [3:0]  aw_op_id;
  logic [4:0]  aw_op_offset;
  logic [4:0]  aw_op_count;
  logic [1:0]  aw_op_size;
  logic [4:0]  aw_op_wrap;
  logic        aw_op_last;
  logic [4:0]  aw_op_tail;
  logic        aw_idle;
  logic        aw_room;

  logic        ar_op_valid;
  logic [3:0]  ar_op_id;
  logic [4:0]  ar_op_offset;
  logic [4:0]  ar_op_count;
  logic [1:0]  ar_op_size;
  logic [4:0]  ar_op_wrap;
  logic        ar_op_last;
  logic [4:0]  ar_op_tail;
  logic        ar_idle;
  logic        ar_room;

  dma_split u_aw_split (
    .clk_sys   (clk_sys),
    .rst_n     (rst_n),
    .stop      (cfg_quiesce),
    .avalid    (awvalid),
    .aready    (awready),
    .aid       (awid),
    .aaddr     (awaddr),
    .alen      (awlen),
    .asize     (awsize),
    .aburst    (awburst),
    .room      (aw_room),
    .op_valid  (aw_op_valid),
    .op_ready  (wr_op_ready),
    .op_line   (wr_op_line),
    .op_id     (aw_op_id),
    .op_offset (aw_op_offset),
    .op_count  (aw_op_count),
    .op_size   (aw_op_size),
    .op_wrap   (aw_op_wrap),
    .op_last   (aw_op_last),
    .op_tail   (aw_op_tail),
    .idle      (aw_idle)
  );

  dma_split u_ar_split (
    .clk_sys   (clk_sys),
    .rst_n     (rst_n),
    .stop      (cfg_quiesce),
    .avalid    (arvalid),
    .aready    (arready),
    .aid       (arid),
    .aaddr     (araddr),
    .alen      (arlen),
    .asize     (arsize),
    .aburst    (arburst),
    .room      (ar_room),
    .op_valid  (ar_op_valid),
    .op_ready  (rd_op_ready),
    .op_line   (rd_op_line),
    .op_id     (ar_op_id),
    .op_offset (ar_op_offset),
    .op_count  (ar_op_count),
    .op_size   (ar_op_size),
    .op_wrap   (ar_op_wrap),
    .op_last   (ar_op_last),
    .op_tail   (ar_op_tail),
    .idle      (ar_idle)
  );

  assign wr_op_valid = aw_op_valid;
  assign rd_op_valid = ar_op_valid;

  logic wr_grant;
  logic rd_grant;
  assign wr_grant = aw_op_valid && wr_op_ready;
  assign rd_grant = ar_op_valid && rd_op_ready;

  // beat address step inside a line
  function automatic logic [4:0] next_beat(input logic [4:0] address, input logic [1:0] size,
                                           input logic [4:0] wrap);
    logic [4:0] aligned;
    logic [4:0] bumped;
    case (size)
      2'd0:    aligned = address;
      2'd1:    aligned = {address[4:1], 1'b0};
      2'd2:    aligned = {address[4:2], 2'b00};
      default: aligned = {address[4:3], 3'b000};
    endcase
    bumped = aligned + (5'd1 << size);
    return (aligned & ~wrap) | (bumped & wrap);
  endfunction

  // response ring: one slot a write operation, in AW order
  logic [RESPONSES-1:0] resp_done;
  logic [RESPONSES-1:0] resp_error;
  logic [RESPONSES-1:0] resp_last;
  logic [3:0]           resp_id [RESPONSES];
  logic [5:0]           resp_head;
  logic [5:0]           resp_tail;
  logic [6:0]           resp_count;
  logic                 resp_pop;
  logic                 resp_error_sum;

  // write ring: operations whose W beats are still to come
  logic [ENTRY_W-1:0] wq_entry [WRITE_OPS];
  logic [4:0]         wq_offset [WRITE_OPS];
  logic [4:0]         wq_count [WRITE_OPS];
  logic [1:0]         wq_size [WRITE_OPS];
  logic [4:0]         wq_wrap [WRITE_OPS];
  logic [4:0]         wq_tail_beats [WRITE_OPS];
  logic               wq_last [WRITE_OPS];
  logic [WQ_W-1:0]    wq_head;
  logic [WQ_W-1:0]    wq_tail;
  logic [WQ_W:0]      wq_used;
  logic               wq_pop;
  logic               wq_popped;
  logic [WQ_W-1:0]    wq_head_now;
  logic [WQ_W:0]      wq_used_now;

  // The W handshake only sets a flag when it ends an operation; head and count take it a cycle later, and
  // every reader uses them with the flag applied.
  assign wq_head_now = wq_head + WQ_W'(wq_popped);
  assign wq_used_now = wq_used - (WQ_W + 1)'(wq_popped);

  assign aw_room = (wq_used_now <= (WQ_W + 1)'(WRITE_OPS - 2)) && (resp_count <= 7'(RESPONSES - 2));
  assign wr_op_tag = resp_tail;

  // read ring: operations whose R beats are still to be sent
  logic [ENTRY_W-1:0] rq_entry [READ_OPS];
  logic [3:0]         rq_id [READ_OPS];
  logic [4:0]         rq_offset [READ_OPS];
  logic [4:0]         rq_count [READ_OPS];
  logic [1:0]         rq_size [READ_OPS];
  logic [4:0]         rq_wrap [READ_OPS];
  logic               rq_last [READ_OPS];
  logic [4:0]         rq_tail_beats [READ_OPS];
  logic [RQ_W-1:0]    rq_head;
  logic [RQ_W-1:0]    rq_tail;
  logic [RQ_W:0]      rq_used;
  logic               rq_pop;

  assign ar_room = rq_used <= (RQ_W + 1)'(READ_OPS - 2);

  // ring writes, each slot of the three rings behind its own clock gate
  for (genvar i = 0; i < RESPONSES; i++) begin : g_resp_slot
    logic       slot_clk;
    logic [3:0] id_q;
    logic       last_q;

    clock_gate u_gate (
      .clk         (clk_sys),
      .enable      (wr_grant && (resp_tail == 6'(i))),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      id_q <= aw_op_id;
      last_q <= aw_op_last;
    end

    assign resp_id[i] = id_q;
    assign resp_last[i] = last_q;
  end

  for (genvar i = 0; i < WRITE_OPS; i++) begin : g_write_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk         (clk_sys),
      .enable      (wr_grant && (wq_tail == WQ_W'(i))),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    logic [ENTRY_W-1:0] entry_q;
    logic [4:0]         offset_q;
    logic [4:0]         count_q;
    logic [1:0]         size_q;
    logic [4:0]         wrap_q;
    logic [4:0]         tail_q;
    logic               last_q;

    always_ff @(posedge slot_clk) begin
      entry_q <= alloc_entry;
      offset_q <= aw_op_offset;
      count_q <= aw_op_count;
      size_q <= aw_op_size;
      wrap_q <= aw_op_wrap;
      tail_q <= aw_op_tail;
      last_q <= aw_op_last;
    end

    assign wq_tail_beats[i] = tail_q;
    assign wq_last[i] = last_q;

    assign wq_entry[i] = entry_q;
    assign wq_offset[i] = offset_q;
    assign wq_count[i] = count_q;
    assign wq_size[i] = size_q;
    assign wq_wrap[i] = wrap_q;
  end

  for (genvar i = 0; i < READ_OPS; i++) begin : g_read_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk         (clk_sys),
      .enable      (rd_grant && (rq_tail == RQ_W'(i))),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    logic [ENTRY_W-1:0] entry_q;
    logic [3:0]         id_q;
    logic [4:0]         offset_q;
    logic [4:0]         count_q;
    logic [1:0]         size_q;
    logic [4:0]         wrap_q;
    logic               last_q;
    logic [4:0]         tail_q;

    always_ff @(posedge slot_clk) begin
      tail_q <= ar_op_tail;
      entry_q <= alloc_entry;
      id_q <= ar_op_id;
      offset_q <= ar_op_offset;
      count_q <= ar_op_count;
      size_q <= ar_op_size;
      wrap_q <= ar_op_wrap;
      last_q <= ar_op_last;
    end

    assign rq_entry[i] = entry_q;
    assign rq_id[i] = id_q;
    assign rq_offset[i] = offset_q;
    assign rq_count[i] = count_q;
    assign rq_size[i] = size_q;
    assign rq_wrap[i] = wrap_q;
    assign rq_last[i] = last_q;
    assign rq_tail_beats[i] = tail_q;
  end

  // ring pointers
  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      wq_head <= '0;
      wq_popped <= 1'b0;
      wq_tail <= '0;
      wq_used <= '0;
      rq_head <= '0;
      rq_tail <= '0;
      rq_used <= '0;
      resp_head <= '0;
      resp_tail <= '0;
      resp_count <= '0;
    end else begin
      if (wr_grant) begin
        wq_tail <= wq_tail + 1'b1;
        resp_tail <= resp_tail + 6'd1;
      end
      wq_head <= wq_head_now;
      wq_used <= wq_more;
      wq_popped <= wq_pop;
      resp_count <= resp_count + {6'b000000, wr_grant} - {6'b000000, resp_pop};
      if (resp_pop) begin
        resp_head <= resp_head + 6'd1;
      end
      if (rd_grant) begin
        rq_tail <= rq_tail + 1'b1;
      end
      if (rq_pop) begin
        rq_head <= rq_head + 1'b1;
      end
      rq_used <= rq_used + (RQ_W + 1)'(rd_grant) - (RQ_W + 1)'(rq_pop);
    end
  end

  // W walker over the head of the write ring. The tail of a line (the last beats of a WRAP burst that came back to
  // its first line) is kept aside when that line's first beats end, and walked once the burst's last ring entry is.
  logic               w_fresh;
  logic [4:0]         w_addr;
  logic [4:0]         w_left;
  logic               w_in_tail;
  logic               w_tail_valid;
  logic [ENTRY_W-1:0] w_tail_entry;
  logic [4:0]         w_tail_count;
  logic [1:0]         w_tail_size;
  logic [ENTRY_W-1:0] w_beat_entry;
  logic [4:0]         w_beat_addr;
  logic [4:0]         w_beat_left;
  logic [1:0]         w_beat_size;
  logic [4:0]         w_beat_wrap;
  logic               w_take;
  logic               w_op_end;
  logic               w_has_tail;
  logic               w_in_tail_next;

  assign w_beat_entry = w_in_tail ? w_tail_entry : wq_entry[wq_head_now];
  assign w_beat_addr = w_fresh ? (w_in_tail ? 5'd0 : wq_offset[wq_head_now]) : w_addr;
  assign w_beat_left = w_fresh ? (w_in_tail ? w_tail_count : wq_count[wq_head_now]) : w_left;
  assign w_beat_size = w_in_tail ? w_tail_size : wq_size[wq_head_now];
  assign w_beat_wrap = w_in_tail ? 5'h1f : wq_wrap[wq_head_now];
  assign w_take = wvalid && wready;
  assign w_op_end = (w_beat_left == 5'd0);
  assign w_has_tail = !w_in_tail && (wq_tail_beats[wq_head_now] != 5'd0);
  // What a taken beat would do is made from state alone, so wvalid only selects it.
  logic            pop_if_taken;
  logic            in_tail_if_taken;
  logic            tail_valid_if_taken;
  logic [WQ_W:0]   wq_more;
  logic [WQ_W:0]   wq_less;

  assign pop_if_taken = w_op_end && !w_in_tail;
  assign in_tail_if_taken = w_in_tail ? !w_op_end : (w_op_end && wq_last[wq_head_now] && (w_tail_valid || w_has_tail));
  assign tail_valid_if_taken = (pop_if_taken && w_has_tail) || (w_tail_valid && !(w_in_tail && w_op_end));
  assign wq_more = wq_used_now + (WQ_W + 1)'(wr_grant);
  assign wq_less = wq_more - (WQ_W + 1)'(1);
  assign wq_pop = w_take && pop_if_taken;
  assign w_in_tail_next = w_take ? in_tail_if_taken : w_in_tail;

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      w_fresh <= 1'b1;
      w_in_tail <= 1'b0;
      w_tail_valid <= 1'b0;
    end else begin
      if (w_take) begin
        w_fresh <= w_op_end;
      end
      w_in_tail <= w_in_tail_next;
      if (w_take) begin
        w_tail_valid <= tail_valid_if_taken;
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    if (w_take) begin
      w_addr <= next_beat(w_beat_addr, w_beat_size, w_beat_wrap);
      w_left <= w_beat_left - 5'd1;
    end
    // loaded as if the beat were taken, so wvalid stays off the enable; the saved tail is not in use then
    if (w_open && w_op_end && w_has_tail) begin
      w_tail_entry <= wq_entry[wq_head_now];
      w_tail_count <= wq_tail_beats[wq_head_now] - 5'd1;
      w_tail_size <= wq_size[wq_head_now];
    end
  end

  // two-beat W buffer in front of the staging buffer
  logic [63:0]        wb_data [2];
  logic [7:0]         wb_strb [2];
  logic [ENTRY_W-1:0] wb_entry [2];
  logic [1:0]         wb_word [2];
  logic               wb_end [2];
  logic               wb_head;
  logic               wb_tail;
  logic [1:0]         wb_used;
  logic               wb_pop;
  logic               w_open;
  logic [1:0]         wb_used_next;
  logic [WQ_W:0]      wq_used_after;
  logic               w_in_tail_after;

  assign wb_pop = wbeat_valid && wbeat_ready;
  assign wb_used_next = w_take ? (wb_used - {1'b0, wb_pop} + 2'd1) : (wb_used - {1'b0, wb_pop});

  // The next cycle's wready is decided as if the beat now offered were taken, so wvalid only enables registers.
  // If no beat comes, the port may close for a cycle that it did not need to.
  assign wq_used_after = (w_open && pop_if_taken) ? wq_less : wq_more;
  assign w_in_tail_after = w_open ? in_tail_if_taken : w_in_tail;

  // While wready is up the slot at the tail is free, so it loads every such cycle and wvalid only moves the tail.
  for (genvar i = 0; i < 2; i++) begin : g_w_slot
    logic               slot_clk;
    logic [63:0]        data_q;
    logic [7:0]         strb_q;
    logic [ENTRY_W-1:0] entry_q;
    logic [1:0]         word_q;
    logic               end_q;

    clock_gate u_gate (
      .clk         (clk_sys),
      .enable      (w_open && (wb_tail == 1'(i))),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= wdata;
      strb_q <= wstrb;
      entry_q <= w_beat_entry;
      word_q <= w_beat_addr[4:3];
      end_q <= w_op_end && !w_has_tail;
    end

    assign wb_data[i] = data_q;
    assign wb_strb[i] = strb_q;
    assign wb_entry[i] = entry_q;
    assign wb_word[i] = word_q;
    assign wb_end[i] = end_q;
  end

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      wb_head <= 1'b0;
      wb_tail <= 1'b0;
      wb_used <= 2'd0;
      w_open <= 1'b0;
      wdone_valid <= 1'b0;
    end else begin
      if (w_take) begin
        wb_tail <= !wb_tail;
      end
      if (wb_pop) begin
        wb_head <= !wb_head;
      end
      wb_used <= wb_used_next;
      w_open <= ((wb_used + {1'b0, w_open} - {1'b0, wb_pop}) != 2'd2) && ((wq_used_after != '0) || w_in_tail_after);
      wdone_valid <= wb_pop && wb_end[wb_head];
    end
  end

  always_ff @(posedge clk_sys) begin
    if (wb_pop) begin
      wdone_entry <= wb_entry[wb_head];
    end
  end

  assign wready = w_open;
  assign wbeat_valid = (wb_used != 2'd0);
  assign wbeat_entry = wb_entry[wb_head];
  assign wbeat_word = wb_word[wb_head];
  assign wbeat_data = wb_data[wb_head];
  assign wbeat_strb = wb_strb[wb_head];

  // write completions and B responses in AW order
  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      resp_done <= '0;
    end else begin
      for (int i = 0; i < RESPONSES; i++) begin
        if (wcomp_valid && (wcomp_tag == 6'(i))) begin
          resp_done[i] <= 1'b1;
        end else if (resp_pop && (resp_head == 6'(i))) begin
          resp_done[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    if (wcomp_valid) begin
      resp_error[wcomp_tag] <= wcomp_error;
    end
  end

  // B output register with a spare behind it, so bready only loads the output register
  logic       b_spare_valid;
  logic [3:0] b_spare_id;
  logic [1:0] b_spare_resp;
  logic       b_push;
  logic       b_free;
  logic [1:0] b_resp_new;

  assign resp_pop = resp_done[resp_head] && (!b_spare_valid || !resp_last[resp_head]);
  assign b_push = resp_pop && resp_last[resp_head];
  assign b_free = !bvalid || bready;
  assign b_resp_new = (resp_error_sum || resp_error[resp_head]) ? AXI_SLVERR : AXI_OKAY;

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      bvalid <= 1'b0;
      b_spare_valid <= 1'b0;
      resp_error_sum <= 1'b0;
    end else begin
      if (b_free) begin
        bvalid <= b_spare_valid || b_push;
      end
      if (b_free) begin
        b_spare_valid <= 1'b0;
      end else if (b_push) begin
        b_spare_valid <= 1'b1;
      end
      if (resp_pop) begin
        resp_error_sum <= !resp_last[resp_head] && (resp_error_sum || resp_error[resp_head]);
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    if (b_free) begin
      bid <= b_spare_valid ? b_spare_id : resp_id[resp_head];
      bresp <= b_spare_valid ? b_spare_resp : b_resp_new;
    end
    if (b_push) begin
      b_spare_id <= resp_id[resp_head];
      b_spare_resp <= b_resp_new;
    end
  end

  // head read line: ready bit is taken a cycle late, so it is dropped whenever the head moves
  logic               head_ready;
  logic               head_error;
  logic [ENTRY_W-1:0] head_entry;

  assign head_entry = rq_entry[rq_head];

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= (rq_used != '0) && !rq_pop && line_ready[head_entry];
    end
  end

  always_ff @(posedge clk_sys) begin
    head_error <= line_error[head_entry];
  end

  // R beat reads, at most RBUF words in flight or buffered (two in the buffer, one in the output register). A line's
  // tail is kept aside as on the W side; its line is known to be in the slot already.
  logic               r_fresh;
  logic [4:0]         r_addr;
  logic [4:0]         r_left;
  logic               r_in_tail;
  logic               r_tail_valid;
  logic [ENTRY_W-1:0] r_tail_entry;
  logic [4:0]         r_tail_count;
  logic [1:0]         r_tail_size;
  logic [3:0]         r_tail_id;
  logic               r_tail_error;
  logic [4:0]         r_beat_addr;
  logic [4:0]         r_beat_left;
  logic [1:0]         r_beat_size;
  logic [4:0]         r_beat_wrap;
  logic               r_issue;
  logic               r_op_end;
  logic               r_has_tail;
  logic               r_to_tail;
  logic [2:0]         r_credit;
  logic [2:0]         r_credit_now;
  logic               r_out_take;

  assign r_beat_addr = r_fresh ? (r_in_tail ? 5'd0 : rq_offset[rq_head]) : r_addr;
  assign r_beat_left = r_fresh ? (r_in_tail ? r_tail_count : rq_count[rq_head]) : r_left;
  assign r_beat_size = r_in_tail ? r_tail_size : rq_size[rq_head];
  assign r_beat_wrap = r_in_tail ? 5'h1f : rq_wrap[rq_head];
  assign rbeat_valid = (r_in_tail || head_ready) && (r_credit_now != 3'd0);
  assign rbeat_entry = r_in_tail ? r_tail_entry : head_entry;
  assign rbeat_word = r_beat_addr[4:3];
  assign r_issue = rbeat_valid && rbeat_ready;
  assign r_op_end = (r_beat_left == 5'd0);
  assign r_has_tail = !r_in_tail && (rq_tail_beats[rq_head] != 5'd0);
  assign rq_pop = r_issue && r_op_end && !r_in_tail;
  assign r_to_tail = rq_pop && rq_last[rq_head] && (r_tail_valid || r_has_tail);

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      r_fresh <= 1'b1;
      r_in_tail <= 1'b0;
      r_tail_valid <= 1'b0;
    end else begin
      if (r_issue) begin
        r_fresh <= r_op_end;
      end
      r_in_tail <= r_in_tail ? !(r_issue && r_op_end) : r_to_tail;
      if (rq_pop && r_has_tail) begin
        r_tail_valid <= 1'b1;
      end else if (r_in_tail && r_issue && r_op_end) begin
        r_tail_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    if (r_issue) begin
      r_addr <= next_beat(r_beat_addr, r_beat_size, r_beat_wrap);
      r_left <= r_beat_left - 5'd1;
    end
    if (rq_pop && r_has_tail) begin
      r_tail_entry <= head_entry;
      r_tail_count <= rq_tail_beats[rq_head] - 5'd1;
      r_tail_size <= rq_size[rq_head];
      r_tail_id <= rq_id[rq_head];
      r_tail_error <= head_error;
    end
  end

  // attributes of words in flight, matched to the staging buffer's fixed read latency
  logic [3:0]         fl_id [3];
  logic               fl_error [3];
  logic               fl_last [3];
  logic               fl_end [3];
  logic [ENTRY_W-1:0] fl_entry [3];

  always_ff @(posedge clk_sys) begin
    fl_id[0] <= r_in_tail ? r_tail_id : rq_id[rq_head];
    fl_error[0] <= r_in_tail ? r_tail_error : head_error;
    fl_last[0] <= r_op_end && (r_in_tail || (rq_last[rq_head] && !r_tail_valid && !r_has_tail));
    fl_end[0] <= r_op_end && !r_has_tail;
    fl_entry[0] <= rbeat_entry;
    for (int i = 1; i < 3; i++) begin
      fl_id[i] <= fl_id[i-1];
      fl_error[i] <= fl_error[i-1];
      fl_last[i] <= fl_last[i-1];
      fl_end[i] <= fl_end[i-1];
      fl_entry[i] <= fl_entry[i-1];
    end
  end

  // R buffer behind the output register
  logic [63:0]        rb_data [RBUF-1];
  logic [3:0]         rb_id [RBUF-1];
  logic               rb_error [RBUF-1];
  logic               rb_last [RBUF-1];
  logic               rb_end [RBUF-1];
  logic [ENTRY_W-1:0] rb_entry [RBUF-1];
  logic               rb_head;
  logic               rb_tail;
  logic [1:0]         rb_used;
  logic               rb_pushed;
  logic               rb_popped;
  logic               r_fired;
  logic               rb_head_now;
  logic               rb_tail_now;
  logic [1:0]         rb_used_now;
  logic               rb_any;
  logic               r_end;
  logic [ENTRY_W-1:0] r_entry;

  // rready only enables the output register and sets flags of what moved. The buffer's pointers and the credits
  // take those flags a cycle later, and every decision uses them with the flags applied.
  assign rb_head_now = rb_head ^ rb_popped;
  assign rb_tail_now = rb_tail ^ rb_pushed;
  assign rb_used_now = rb_used + {1'b0, rb_pushed} - {1'b0, rb_popped};
  assign r_credit_now = r_credit + {2'b00, r_fired};
  assign r_out_take = !rvalid || rready;
  assign rb_any = (rb_used_now != 2'd0);

  // A returning word always finds the slot at the tail free, so the slot loads on every word and rready only
  // decides whether the tail moves.
  for (genvar i = 0; i < RBUF - 1; i++) begin : g_r_slot
    logic               slot_clk;
    logic [63:0]        data_q;
    logic [3:0]         id_q;
    logic               error_q;
    logic               last_q;
    logic               end_q;
    logic [ENTRY_W-1:0] entry_q;

    clock_gate u_gate (
      .clk         (clk_sys),
      .enable      (rbeat_back && (rb_tail_now == 1'(i))),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= rbeat_data;
      id_q <= fl_id[2];
      error_q <= fl_error[2];
      last_q <= fl_last[2];
      end_q <= fl_end[2];
      entry_q <= fl_entry[2];
    end

    assign rb_data[i] = data_q;
    assign rb_id[i] = id_q;
    assign rb_error[i] = error_q;
    assign rb_last[i] = last_q;
    assign rb_end[i] = end_q;
    assign rb_entry[i] = entry_q;
  end

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      rb_head <= 1'b0;
      rb_tail <= 1'b0;
      rb_used <= '0;
      rb_pushed <= 1'b0;
      rb_popped <= 1'b0;
      r_fired <= 1'b0;
      rvalid <= 1'b0;
      r_credit <= 3'(RBUF);
      rdone_valid <= 1'b0;
    end else begin
      rb_tail <= rb_tail_now;
      rb_head <= rb_head_now;
      rb_used <= rb_used_now;
      rb_pushed <= rbeat_back && (rb_any || !r_out_take);
      rb_popped <= rb_any && r_out_take;
      r_fired <= rvalid && rready;
      if (r_out_take) begin
        rvalid <= rb_any || rbeat_back;
      end
      r_credit <= r_credit_now - {2'b00, r_issue};
      rdone_valid <= rvalid && rready && r_end;
    end
  end

  always_ff @(posedge clk_sys) begin
    if (r_out_take) begin
      rdata <= rb_any ? rb_data[rb_head_now] : rbeat_data;
      rid <= rb_any ? rb_id[rb_head_now] : fl_id[2];
      rresp <= (rb_any ? rb_error[rb_head_now] : fl_error[2]) ? AXI_SLVERR : AXI_OKAY;
      rlast <= rb_any ? rb_last[rb_head_now] : fl_last[2];
      r_end <= rb_any ? rb_end[rb_head_now] : fl_end[2];
      r_entry <= rb_any ? rb_entry[rb_head_now] : fl_entry[2];
    end
  end

  // r_entry holds while rvalid is up, so the done entry can follow it without rready
  always_ff @(posedge clk_sys) begin
    if (rvalid) begin
      rdone_entry <= r_entry;
    end
  end

  assign idle = aw_idle && ar_idle && (wq_used_now == '0) && (resp_count == 7'd0) && (rq_used == '0)
                && (wb_used == 2'd0) && !bvalid && !rvalid && (r_credit_now == 3'(RBUF)) && !w_open && !w_in_tail
                && !r_in_tail;

endmodule

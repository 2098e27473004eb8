// Core event unit for one core.
// Events enter a two-entry queue in the core's order. The head's line is shown to the partition on evchk_addr, and
// the head becomes eligible for the tag pipeline's issue stage once the busy answer for that line has arrived and is
// low (EVICT needs no answer). At issue the unit makes the pending fill or write-back entry, and two cycles later,
// when the tag write is in the macro, it acknowledges the event. An accepted CLOSE_INVALIDATE of the event's line
// cancels a WRITEBACK or UPGRADE, from its first cycle on the channel until it leaves the queue. Completion events
// clear their pending entry at once.
module scu_event
  import fennel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tags_ready,

  // core events
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic [2:0]  evt_type,
  input  logic [31:5] evt_addr,
  input  logic [2:0]  evt_way,
  input  logic        evt_done_valid,
  input  logic        evt_done_type,
  input  logic [31:5] evt_done_addr,
  output logic        ack_valid,
  output logic        ack_cancel,

  // event check in the partition
  output logic [31:5] evchk_addr,
  output logic        evchk_hold,
  input  logic        evchk_busy,

  // head event to the issue stage
  output logic        head_eligible,
  output logic        head_cancel,
  output logic [2:0]  head_type,
  output logic [31:5] head_line,
  output logic [2:0]  head_way,
  input  logic        head_issue,

  // pending check of a lookup
  input  logic [31:5] lookup_line,
  output logic        lookup_pending,

  // CLOSE_INVALIDATE offered to this core, accepted with snp_ready
  input  logic        close_invalidate,
  input  logic [31:5] close_line,
  input  logic        close_ready,

  output logic        completion
);

  // event queue
  logic [2:0]  slot_type [2];
  logic [26:0] slot_line [2];
  logic [2:0]  slot_way [2];
  logic [1:0]  slot_cancel;
  logic        read_index;
  logic        reload_index;
  logic        write_index;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;
  logic        channel_cancel;
  logic        channel_offered;
  logic        channel_match;
  logic [1:0]  slot_offered;
  logic [1:0]  slot_match;

  function automatic logic cancellable(input logic [2:0] kind);
    return (kind == EVT_UPGRADE) | (kind == EVT_WRITEBACK);
  endfunction

  assign push = evt_valid & evt_ready;
  assign pop = head_issue;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  assign channel_offered = close_invalidate & (close_line == evt_addr) & cancellable(evt_type);
  assign channel_match = channel_offered & close_ready;

  for (genvar i = 0; i < 2; i++) begin : g_match
    assign slot_offered[i] = close_invalidate & (close_line == slot_line[i]) & cancellable(slot_type[i]);
    assign slot_match[i] = slot_offered[i] & close_ready;
  end

  // the free slot loads the channel on every ready cycle, and push only moves the pointer
  always_ff @(posedge clk) begin
    if (evt_ready) begin
      slot_type[write_index] <= evt_type;
      slot_line[write_index] <= evt_addr;
      slot_way[write_index] <= evt_way;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      read_index <= 1'b0;
      reload_index <= 1'b0;
      write_index <= 1'b0;
      evt_ready <= 1'b0;
      channel_open <= 1'b0;
      slot_cancel <= '0;
      channel_cancel <= 1'b0;
    end else begin
      count <= count_next;
      evt_ready <= tags_ready & (count_next != 2'd2);
      channel_open <= tags_ready & (count_next == 2'd0);
      if (push) begin
        write_index <= ~write_index;
      end
      if (pop) begin
        read_index <= ~read_index;
        reload_index <= ~read_index;
      end
      slot_cancel <= slot_cancel | slot_match;
      if (push) begin
        slot_cancel[write_index] <= channel_cancel | channel_match;
      end
      channel_cancel <= evt_valid & ~push & (channel_cancel | channel_match);
    end
  end

  // The head's line, type and way are kept in registers of their own, loaded with the next head, so that the
  // issue decision starts from flops rather than from the queue's read multiplexer.
  logic       head_valid;
  logic [2:0] head_type_copy;
  logic [2:0] head_way_copy;

  assign head_valid = count != 2'd0;
  assign head_type = head_type_copy;
  assign head_line = evchk_addr;
  assign head_way = head_way_copy;
  assign head_cancel = slot_cancel[read_index] | (slot_offered[read_index] & close_ready);

  // Event check: the partition's busy answer belongs to the line shown two cycles before, and it is registered here
  // before use, because it arrives late from the partition and the issue decision fans out widely. So the answer
  // in check_busy belongs to the line shown three cycles before. evchk_addr follows the head, so it is also the
  // head's line.
  logic [1:0] check_age;
  logic       check_busy;
  logic       issued;
  logic       channel_open;
  logic       check_from_queue;
  logic       check_from_channel;
  logic       check_changed;

  // The head registers take the next head one cycle after an issue, from the queue, which keeps the late issue
  // decision off their load enables. The head is not eligible in that cycle, since it still shows the issued event.
  // Their multiplexer has a copy of the read pointer of its own.
  assign check_from_channel = evt_valid & channel_open;
  assign check_from_queue = issued & ~check_from_channel;
  assign check_changed = check_from_channel ? (evt_addr != evchk_addr)
                                            : (check_from_queue & (slot_line[reload_index] != evchk_addr));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evchk_addr <= '0;
      head_type_copy <= EVT_EVICT;
      head_way_copy <= '0;
      check_age <= '0;
      check_busy <= 1'b1;
    end else begin
      check_busy <= evchk_busy;
      if (check_from_queue) begin
        evchk_addr <= slot_line[reload_index];
        head_type_copy <= slot_type[reload_index];
        head_way_copy <= slot_way[reload_index];
      end else if (check_from_channel) begin
        evchk_addr <= evt_addr;
        head_type_copy <= evt_type;
        head_way_copy <= evt_way;
      end
      if (check_changed) begin
        check_age <= '0;
      end else if (check_age != 2'd3) begin
        check_age <= check_age + 2'd1;
      end
    end
  end

  // pending fills and write-backs
  logic [PENDING_FILLS-1:0]      fill_valid;
  logic [26:0]                   fill_line [PENDING_FILLS];
  logic [PENDING_WRITEBACKS-1:0] writeback_valid;
  logic [26:0]                   writeback_line [PENDING_WRITEBACKS];
  logic [PENDING_FILLS-1:0]      fill_free;
  logic [PENDING_WRITEBACKS-1:0] writeback_free;
  logic [PENDING_FILLS-1:0]      fill_done;
  logic [PENDING_WRITEBACKS-1:0] writeback_done;
  logic [PENDING_FILLS-1:0]      fill_hit;
  logic [PENDING_WRITEBACKS-1:0] writeback_hit;
  logic                          head_fill;
  logic                          head_writeback;
  logic                          room;

  assign head_fill = (head_type == EVT_FILL_SHARED) | (head_type == EVT_FILL_OWNED);
  assign head_writeback = head_type == EVT_WRITEBACK;

  // first free entry of each table
  always_comb begin
    fill_free = '0;
    for (int i = PENDING_FILLS - 1; i >= 0; i--) begin
      if (!fill_valid[i]) begin
        fill_free = '0;
        fill_free[i] = 1'b1;
      end
    end
    writeback_free = '0;
    for (int i = PENDING_WRITEBACKS - 1; i >= 0; i--) begin
      if (!writeback_valid[i]) begin
        writeback_free = '0;
        writeback_free[i] = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < PENDING_FILLS; i++) begin : g_fill
    assign fill_done[i] = fill_valid[i] & evt_done_valid & (evt_done_type == DONE_FILL)
                        & (fill_line[i] == evt_done_addr);
    assign fill_hit[i] = fill_valid[i] & (fill_line[i] == lookup_line);
  end

  for (genvar i = 0; i < PENDING_WRITEBACKS; i++) begin : g_writeback
    assign writeback_done[i] = writeback_valid[i] & evt_done_valid & (evt_done_type == DONE_WRITEBACK)
                             & (writeback_line[i] == evt_done_addr);
    assign writeback_hit[i] = writeback_valid[i] & (writeback_line[i] == lookup_line);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= '0;
      writeback_valid <= '0;
    end else begin
      // the protocol model showed that a completion always finds its entry
      if (evt_done_valid) begin
        assert (|{fill_done, writeback_done})
          else $error("completion event with no pending entry of its kind and line");
      end
      fill_valid <= (fill_valid & ~fill_done) | (pop & head_fill & ~head_cancel ? fill_free : '0);
      writeback_valid <= (writeback_valid & ~writeback_done)
                       | (pop & head_writeback & ~head_cancel ? writeback_free : '0);
    end
  end

  // the head's line is written into the first free entry in every cycle, and only the valid bit waits for issue
  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING_FILLS; i++) begin
      if (head_fill & fill_free[i]) begin
        fill_line[i] <= head_line;
      end
    end
    for (int i = 0; i < PENDING_WRITEBACKS; i++) begin
      if (head_writeback & writeback_free[i]) begin
        writeback_line[i] <= head_line;
      end
    end
  end

  assign lookup_pending = |{fill_hit, writeback_hit};
  assign completion = evt_done_valid;

  // the core keeps at most four of each, so a full table only guards against a broken core
  assign room = head_fill ? |fill_free : (head_writeback ? |writeback_free : 1'b1);

  assign head_eligible = head_valid & ~issued & room & ((head_type == EVT_EVICT) | ((check_age == 2'd3) & ~check_busy));

  // While a checked event heads the queue, the partition picks no first lookup of its line, so that DMA operations
  // arriving after the event cannot keep it waiting. The hold is low in the cycle after an issue, when evchk_addr
  // moves to the next head, so a high hold always goes with the line shown in the cycle before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evchk_hold <= 1'b0;
    end else begin
      evchk_hold <= head_valid & ~issued & (head_type != EVT_EVICT);
    end
  end

  // acknowledgement once the macro has taken the tag write
  logic issued_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      issued_cancel <= 1'b0;
      ack_valid <= 1'b0;
      ack_cancel <= 1'b0;
    end else begin
      issued <= pop;
      issued_cancel <= pop & head_cancel;
      ack_valid <= issued;
      ack_cancel <= issued_cancel;
    end
  end

endmodule

// Ordering table: one entry per DMA line in flight, which is also the line's staging slot and memory ID.
// Each cycle one line operation of the eight requesters is compared with every entry and allocated. A write goes
// behind the youngest entry of its line (the tail). A read goes there too, unless the line has a write whose W beats
// are not all in: then it is placed just ahead of the oldest such write (the gate), so a master whose W data waits
// for its own read cannot deadlock. Every entry then runs through lookup, snoop answers, memory and closing message,
// and retires once its line is done.
module dma_order
  import fennel_pkg::*;
(
  input  logic                     clk_sys,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic [3:0]               cfg_update_mode,

  // line operations of the ports
  input  logic [3:0]               rd_op_valid,
  output logic [3:0]               rd_op_ready,
  input  logic [31:5]              rd_op_line [4],
  input  logic [3:0]               wr_op_valid,
  output logic [3:0]               wr_op_ready,
  input  logic [31:5]              wr_op_line [4],
  input  logic [5:0]               wr_op_tag [4],
  output logic                     alloc_valid,
  output logic [ENTRY_W-1:0]       alloc_entry,

  // progress of the ports
  input  logic [3:0]               wdone_valid,
  input  logic [ENTRY_W-1:0]       wdone_entry [4],
  input  logic [3:0]               rdone_valid,
  input  logic [ENTRY_W-1:0]       rdone_entry [4],
  output logic [3:0]               wcomp_valid,
  output logic [5:0]               wcomp_tag,
  output logic                     wcomp_error,
  output logic [2**ENTRY_W-1:0]    line_ready,
  output logic [2**ENTRY_W-1:0]    line_error,
  input  logic [ORDER_ENTRIES-1:0] full,

  // lookups
  output logic                     lk_req_valid,
  input  logic                     lk_req_ready,
  output logic [ENTRY_W-1:0]       lk_req_entry,
  output logic [31:5]              lk_req_addr,
  output logic                     lk_req_write,
  output logic                     lk_req_full,
  input  logic                     lk_rsp_valid,
  input  logic [ENTRY_W-1:0]       lk_rsp_entry,
  input  logic [1:0]               lk_rsp_kind,
  input  logic [1:0]               lk_rsp_cores,
  input  logic                     lk_wake,

  // snoop answers
  input  logic                     answer_valid,
  input  logic [ENTRY_W-1:0]       answer_entry,
  input  logic                     answer_core,
  input  logic                     answer_dirty,

  // forwarded-line registers
  input  logic                     room_read,
  input  logic [3:0]               room_write,
  output logic                     take_valid,
  output logic [ENTRY_W-1:0]       take_entry,
  output logic                     take_write,
  output logic [1:0]               take_port,
  output logic [1:0]               drop_valid,
  output logic [ENTRY_W-1:0]       drop_entry [2],

  // line jobs
  output logic                     job_valid,
  output logic                     job_copy,
  output logic [ENTRY_W-1:0]       job_entry,
  output logic [31:5]              job_line,
  input  logic                     copy_room,
  input  logic                     copy_done_valid,
  input  logic [ENTRY_W-1:0]       copy_done_entry,
  input  logic                     line_room,
  output logic                     line_start,

  // memory
  output logic                     ar_valid,
  input  logic                     ar_ready,
  output logic [ENTRY_W-1:0]       ar_entry,
  output logic [31:5]              ar_line,
  input  logic                     memr_valid,
  input  logic [ENTRY_W-1:0]       memr_entry,
  input  logic                     memr_beat,
  input  logic                     memr_error,
  input  logic                     memb_valid,
  input  logic [ENTRY_W-1:0]       memb_entry,
  input  logic                     memb_error,

  // closing messages
  output logic                     close_valid,
  input  logic                     close_ready,
  output logic [ENTRY_W-1:0]       close_entry,
  output logic [2:0]               close_type,
  output logic [1:0]               close_cores,
  output logic [31:5]              close_line,
  input  logic                     cl_done_valid,
  input  logic [ENTRY_W-1:0]       cl_done_entry,

  // core event checks
  input  logic [31:5]              evchk0_addr,
  input  logic [31:5]              evchk1_addr,
  input  logic [1:0]               evchk_hold,
  output logic [1:0]               evchk_busy,

  output logic                     idle
);

  localparam int N = ORDER_ENTRIES;
  localparam int SHARED = N - 8;

  // entry phases
  localparam logic [3:0] FREE = 4'd0;
  localparam logic [3:0] LK_WAIT = 4'd1;
  localparam logic [3:0] LK_BUSY = 4'd2;
  localparam logic [3:0] RETRY = 4'd3;
  localparam logic [3:0] ANSWER = 4'd4;
  localparam logic [3:0] AR_WAIT = 4'd5;
  localparam logic [3:0] FILLING = 4'd6;
  localparam logic [3:0] COPY_WAIT = 4'd7;
  localparam logic [3:0] READY = 4'd8;
  localparam logic [3:0] B_WAIT = 4'd9;
  localparam logic [3:0] CLOSE_WAIT = 4'd10;
  localparam logic [3:0] CLOSING = 4'd11;
  localparam logic [3:0] RETIRE_WAIT = 4'd12;

  // entry state
  logic [3:0]         phase [N];
  logic [31:5]        line [N];
  logic [N-1:0]       write;
  logic [1:0]         port [N];
  logic [N-1:0]       mode;
  logic [5:0]         tag [N];
  logic [N-1:0]       tail;
  logic [N-1:0]       gate;
  logic [ENTRY_W-1:0] pred [N];
  logic [N-1:0]       has_pred;
  logic [N-1:0]       landed;
  logic [N-1:0]       seek_pending;
  logic [N-1:0]       woken;
  logic [N-1:0]       accepted;
  logic [1:0]         pend [N];
  logic [1:0]         held [N];
  logic [N-1:0]       got_data;
  logic [N-1:0]       error;

  logic [N-1:0] valid;
  logic [N-1:0] retiring;

  // entry fields padded to a power of two, so an entry number selects without running off the end
  localparam int P = 2**ENTRY_W;

  logic [31:5]  line_at [P];
  logic [P-1:0] write_at;
  logic [1:0]   port_at [P];
  logic [P-1:0] full_at;
  logic [1:0]   held_at [P];
  logic [P-1:0] error_at;
  logic [P-1:0] mode_at;
  logic [5:0]   tag_at [P];

  always_comb begin
    for (int i = 0; i < P; i++) begin
      line_at[i] = (i < N) ? line[i % N] : '0;
      write_at[i] = (i < N) ? write[i % N] : 1'b0;
      port_at[i] = (i < N) ? port[i % N] : 2'd0;
      full_at[i] = (i < N) ? full[i % N] : 1'b0;
      held_at[i] = (i < N) ? held[i % N] : 2'd0;
      error_at[i] = (i < N) ? error[i % N] : 1'b0;
      mode_at[i] = (i < N) ? mode[i % N] : 1'b0;
      tag_at[i] = (i < N) ? tag[i % N] : 6'd0;
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      valid[i] = (phase[i] != FREE);
      retiring[i] = retire_valid && (retire_entry == ENTRY_W'(i));
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // allocation (edge 1)

  // Requester r is port r/2, reads when r is even. Entry r is kept for requester r, the rest are shared.
  logic [7:0]        op_valid;
  logic [31:5]       op_line [8];
  logic [7:0]        reserved_free;
  logic [7:0]        reserved_free_next;
  logic [7:0]        alloc_room;
  logic              reads_blocked_next;
  logic [N-1:0]      alloc_onehot;
  logic [SHARED-1:0] shared_grant;
  logic [6:0]        shared_index;
  logic              shared_any;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      op_valid[2 * p] = rd_op_valid[p];
      op_valid[2 * p + 1] = wr_op_valid[p];
      op_line[2 * p] = rd_op_line[p];
      op_line[2 * p + 1] = wr_op_line[p];
    end
  end

  // reserved entries free after this edge, registered for the next grant
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      reserved_free_next[r] = retiring[r] || (!valid[r] && !alloc_onehot[r]);
    end
  end

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      reserved_free <= 8'hff;
    end else begin
      reserved_free <= reserved_free_next;
    end
  end

  // Shared entries are allocated round the table in turn, so the order from the allocation pointer is the order of
  // age. The next one is chosen a cycle ahead, so the grant only takes the registered choice.
  logic [SHARED-1:0] shared_free_next;
  logic [SHARED-1:0] shared_free_after;
  logic [6:0]        shared_after;
  logic [6:0]        shared_index_next;
  logic              shared_any_next;
  logic [6:0]        oldest;
  logic [6:0]        oldest_next;
  logic              alloc_shared;

  assign shared_after = (shared_index == 7'(SHARED - 1)) ? 7'd0 : shared_index + 7'd1;
  assign oldest_next = alloc_shared ? shared_after : oldest;

  always_comb begin
    for (int i = 0; i < SHARED; i++) begin
      shared_free_next[i] = !valid[8 + i] || retiring[8 + i];
      shared_free_after[i] = shared_free_next[i] && !shared_grant[i];
    end
  end

  // One search serves both cases. When this cycle allocates, the granted entry is masked out and the search starts
  // from it, which finds the first free entry after it without an adder in front of the search.
  logic [SHARED-1:0] free_request;
  logic [6:0]        free_start;

  assign free_request = alloc_shared ? shared_free_after : shared_free_next;
  assign free_start = alloc_shared ? shared_index : oldest;

  dma_pick #(.N(SHARED), .W(7)) u_free_pick (
    .request (free_request),
    .mark    ('0),
    .start   (free_start),
    .grant   (),
    .index   (shared_index_next),
    .any     (shared_any_next),
    .marked  ()
  );

  // the oldest shared entry as an entry number, where the table's picks start, kept in its own register so that no
  // adder sits in front of the picks
  logic [ENTRY_W-1:0] oldest_entry;

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      shared_any <= 1'b1;
      alloc_room <= 8'hff;
      shared_index <= '0;
      oldest <= '0;
      oldest_entry <= ENTRY_W'(8);
    end else begin
      shared_any <= shared_any_next;
      // reads are also held back here while a gate search runs
      alloc_room <= (reserved_free_next | {8{shared_any_next}}) & ~{4{1'b0, reads_blocked_next}};
      shared_index <= shared_index_next;
      oldest <= oldest_next;
      oldest_entry <= ENTRY_W'(oldest_next) + ENTRY_W'(8);
    end
  end

  always_comb begin
    for (int i = 0; i < SHARED; i++) begin
      shared_grant[i] = shared_any && (shared_index == 7'(i));
    end
  end

  // round robin over the requesters that have room
  logic [7:0] eligible;
  logic [7:0] grant;

  // For each requester, the ones that come before it in this round are kept in a register, set from the last grant,
  // so that each grant is one AND of its own request with none of those.
  logic [7:0] served_first [8];

  always_comb begin
    eligible = op_valid & alloc_room;
    for (int r = 0; r < 8; r++) begin
      grant[r] = eligible[r] && ((eligible & served_first[r]) == 8'd0);
    end
  end

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      for (int r = 0; r < 8; r++) begin
        for (int q = 0; q < 8; q++) begin
          served_first[r][q] <= (q < r);
        end
      end
    end else if (grant != 8'd0) begin
      for (int r = 0; r < 8; r++) begin
        for (int q = 0; q < 8; q++) begin
          logic       follows;
          logic [2:0] place_q;
          logic [2:0] place_r;
          follows = 1'b0;
          for (int g = 0; g < 8; g++) begin
            place_q = 3'(q - g - 1);
            place_r = 3'(r - g - 1);
            if (place_q < place_r) begin
              follows = follows || grant[g];
            end
          end
          served_first[r][q] <= follows;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rd_op_ready[p] = grant[2 * p];
      wr_op_ready[p] = grant[2 * p + 1];
    end
  end

  // the granted operation
  logic              new_write;
  logic [1:0]        new_port;
  logic [31:5]       new_line;
  logic [5:0]        new_tag;
  logic              use_reserved;

  always_comb begin
    new_line = '0;
    new_port = '0;
    new_tag = '0;
    for (int r = 0; r < 8; r++) begin
      new_line = new_line | (grant[r] ? op_line[r] : '0);
      new_port = new_port | (grant[r] ? 2'(r / 2) : 2'd0);
    end
    for (int p = 0; p < 4; p++) begin
      new_tag = new_tag | (grant[2 * p + 1] ? wr_op_tag[p] : 6'd0);
    end
    new_write = |(grant & 8'b1010_1010);
    use_reserved = !shared_any;
    // some requester is granted whenever one is eligible, and this form skips the round robin
    alloc_valid = |eligible;
    alloc_entry = use_reserved ? {4'd0, new_port, new_write} : shared_index + 7'd8;
    alloc_onehot = '0;
    alloc_onehot[7:0] = use_reserved ? (grant & reserved_free) : 8'd0;
    alloc_onehot[N-1:8] = use_reserved ? '0 : (alloc_valid ? shared_grant : '0);
    alloc_shared = alloc_valid && !use_reserved;
  end

  // compare against every entry: the tail of the line, its gate, and any write still waiting for W beats
  logic [N-1:0]       same;
  logic [N-1:0]       tail_hit;
  logic [N-1:0]       gate_hit;
  logic [N-1:0]       open_hit;
  logic               any_tail;
  logic               any_gate;
  logic               any_open;
  logic [ENTRY_W-1:0] tail_index;
  logic [ENTRY_W-1:0] gate_pred;
  logic               gate_has_pred;
  logic               tail_landed;
  logic [N-1:0]       in_slot;
  logic [N-1:0]       retire_release;
  logic [N-1:0]       release_hit;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      same[i] = valid[i] && (line[i] == new_line);
      tail_hit[i] = same[i] && tail[i] && !retiring[i];
      gate_hit[i] = same[i] && gate[i];
      open_hit[i] = same[i] && write[i] && !landed[i];
    end
    any_tail = |tail_hit;
    any_gate = |gate_hit;
    any_open = |open_hit;
    tail_index = '0;
    gate_pred = '0;
    gate_has_pred = 1'b0;
    tail_landed = 1'b0;
    for (int i = 0; i < N; i++) begin
      tail_index = tail_index | (tail_hit[i] ? ENTRY_W'(i) : '0);
      gate_pred = gate_pred | (gate_hit[i] ? pred[i] : '0);
      gate_has_pred = gate_has_pred | (gate_hit[i] && has_pred[i] && !release_hit[i]);
      tail_landed = tail_landed | (tail_hit[i] && in_slot[i]);
    end
  end

  logic               ahead;
  logic [ENTRY_W-1:0] new_pred;
  logic               new_has_pred;

  assign ahead = !new_write && any_gate;
  assign new_pred = ahead ? gate_pred : tail_index;
  // An entry behind a read whose line is already in its slot has nothing left to wait for.
  assign new_has_pred = ahead ? gate_has_pred : (any_tail && !tail_landed);

  // ---------------------------------------------------------------------------------------------------------------
  // lines of the core events at the head of each core's queue

  logic [26:0]  check_line [2];
  logic [1:0]   check_hold;
  logic [N-1:0] check_match [2];
  logic         new_fenced;
  logic [N-1:0] fenced;

  always_ff @(posedge clk_sys) begin
    check_line[0] <= evchk0_addr;
    check_line[1] <= evchk1_addr;
  end

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      check_hold <= 2'b00;
    end else begin
      check_hold <= evchk_hold;
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < N; i++) begin
        check_match[c][i] = line[i] == check_line[c];
      end
    end
  end

  // An entry of a held line waits for its first lookup until the event has issued, so that the event reaches the
  // issue stage ahead of it. Entries already looked up are never held back, since the event waits for them to
  // retire, and neither is a read placed ahead of a write that waits for its data: the write may have been looked
  // up, and a copy engine's W data may wait for that read. The flag follows the check by a cycle, and a new entry
  // takes it from its own line.
  logic [N-1:0] passing;
  logic [N-1:0] held_back;

  assign new_fenced = (check_hold[0] && (new_line == check_line[0])) || (check_hold[1] && (new_line == check_line[1]));

  always_ff @(posedge clk_sys) begin
    for (int i = 0; i < N; i++) begin
      fenced[i] <= alloc_onehot[i] ? new_fenced
                                   : ((check_hold[0] && check_match[0][i]) || (check_hold[1] && check_match[1][i]));
    end
  end

  assign held_back = fenced & ~accepted & ~passing;

  // ---------------------------------------------------------------------------------------------------------------
  // lookup requests: the registered pick of a waiting entry goes first, then a new entry straight from allocation.
  // The entry held in the pick register is left out of the next pick even if it does not issue, which keeps the
  // issue decision out of the pick.

  logic [N-1:0]       room;
  logic [N-1:0]       lk_cand;
  logic [ENTRY_W-1:0] lk_index;
  logic               lk_any;
  logic               any_waiting;

  logic               sel_valid;
  logic [ENTRY_W-1:0] sel_entry;
  logic [31:5]        sel_line;
  logic               sel_write;
  logic [1:0]         sel_port;
  logic               sel_full;
  logic               sel_room;
  logic               sel_go;
  logic               sel_issue;
  logic               lk_free;
  logic               new_room;
  logic               direct_go;
  logic               direct;
  logic               direct_sent;
  logic [N-1:0]       direct_busy;

  // lk_req_ready comes late from the top, so it only gates the two decisions at their end
  assign lk_free = !lk_req_valid || lk_req_ready;
  assign sel_room = sel_write ? room_write[sel_port] : room_read;
  assign sel_go = sel_valid && sel_room;
  assign sel_issue = sel_go && lk_free;
  assign new_room = new_write ? room_write[new_port] : room_read;

  // A new entry that went straight to lookup is written as waiting and becomes busy one cycle later, from the
  // registered request, so the compare's result reaches one register and not every entry's phase. In that cycle it
  // counts as busy already.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      direct_busy[i] = direct_sent && (lk_req_entry == ENTRY_W'(i));
      room[i] = write[i] ? room_write[port[i]] : room_read;
      lk_cand[i] = (phase[i] == LK_WAIT) && !direct_busy[i] && !has_pred[i] && !held_back[i] && room[i]
                   && !(sel_valid && (sel_entry == ENTRY_W'(i)));
    end
    any_waiting = 1'b0;
    for (int i = 0; i < N; i++) begin
      any_waiting = any_waiting || ((phase[i] == LK_WAIT) && !direct_busy[i] && !has_pred[i] && !held_back[i]);
    end
  end

  assign direct_go = alloc_valid && !new_has_pred && !(new_fenced && !ahead) && !any_waiting && new_room && !sel_go;
  assign direct = direct_go && lk_free;

  // every pick takes the oldest entry, reserved ones first, so none can be passed over for ever
  dma_pick #(.N(N), .W(ENTRY_W), .LOW(8)) u_lookup_pick (
    .request (lk_cand),
    .mark    ('0),
    .start   (oldest_entry),
    .grant   (),
    .index   (lk_index),
    .any     (lk_any),
    .marked  ()
  );

  // the picked entry is registered by number and its fields are read from it in the next cycle
  assign sel_line = line_at[sel_entry];
  assign sel_write = write_at[sel_entry];
  assign sel_port = port_at[sel_entry];
  assign sel_full = full_at[sel_entry] && sel_write;

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
      lk_req_valid <= 1'b0;
      direct_sent <= 1'b0;
    end else begin
      sel_valid <= lk_any;
      direct_sent <= direct;
      if (sel_issue || direct) begin
        lk_req_valid <= 1'b1;
      end else if (lk_req_ready) begin
        lk_req_valid <= 1'b0;
      end
    end
  end

  // The request fields load whenever the register is free, and only lk_req_valid waits for the compare.
  always_ff @(posedge clk_sys) begin
    sel_entry <= lk_index;
    if (lk_free) begin
      if (sel_go) begin
        lk_req_entry <= sel_entry;
        lk_req_addr <= sel_line;
        lk_req_write <= sel_write;
        lk_req_full <= sel_full;
      end else begin
        lk_req_entry <= alloc_entry;
        lk_req_addr <= new_line;
        lk_req_write <= new_write;
        lk_req_full <= 1'b0;
      end
    end
  end

  // a lookup that may bring back a core's line takes a forwarded-line register
  assign take_valid = sel_issue || direct;
  assign take_entry = sel_go ? sel_entry : alloc_entry;
  assign take_write = sel_go ? sel_write : new_write;
  assign take_port = sel_go ? sel_port : new_port;

  // results that cannot return a line give the register back at once, the others once all answers are in
  logic [N-1:0] answer_last;

  assign drop_valid[0] = lk_rsp_valid && (lk_rsp_kind != LOOKUP_SNOOP);
  assign drop_entry[0] = lk_rsp_entry;
  assign drop_valid[1] = |answer_last;
  assign drop_entry[1] = answer_entry;

  // ---------------------------------------------------------------------------------------------------------------
  // memory reads and closing messages

  // A closing message is picked whether or not its register is free, and the pick counts only if it is, which keeps
  // cl_ready and the update read's arbitration out of the pick.
  //
  // These picks, the line jobs and retirement change the picked entry's phase one cycle after the pick, from the
  // registered entry number, which keeps the one-hot grant and its fan-out off the pick's path. The entry held in
  // the register is left out of the next pick, so it can't be picked twice.
  logic [N-1:0]       ar_cand;
  logic [ENTRY_W-1:0] ar_index;
  logic               ar_any;
  logic [N-1:0]       close_cand;
  logic [ENTRY_W-1:0] close_index;
  logic               close_any;
  logic               close_take;
  logic               ar_free;
  logic               close_free;
  logic               ar_new;
  logic               close_new;
  logic [N-1:0]       ar_started;
  logic [N-1:0]       close_started;

  logic               ar_take;
  logic               close_due;
  logic               close_turn;

  assign ar_free = !ar_valid || ar_ready;
  assign close_free = !close_valid || close_ready;
  assign close_due = close_any && close_free;
  assign ar_take = ar_any && !(close_due && close_turn);
  assign close_take = close_due && !(ar_any && !close_turn);

  always_comb begin
    for (int i = 0; i < N; i++) begin
      ar_started[i] = ar_new && (ar_entry == ENTRY_W'(i));
      close_started[i] = close_new && (close_entry == ENTRY_W'(i));
      ar_cand[i] = (phase[i] == AR_WAIT) && ar_free && !ar_started[i];
      close_cand[i] = (phase[i] == CLOSE_WAIT) && !close_started[i];
    end
  end

  dma_pick #(.N(N), .W(ENTRY_W), .LOW(8)) u_ar_pick (
    .request (ar_cand),
    .mark    ('0),
    .start   (oldest_entry),
    .grant   (),
    .index   (ar_index),
    .any     (ar_any),
    .marked  ()
  );

  dma_pick #(.N(N), .W(ENTRY_W), .LOW(8)) u_close_pick (
    .request (close_cand),
    .mark    ('0),
    .start   (oldest_entry),
    .grant   (),
    .index   (close_index),
    .any     (close_any),
    .marked  ()
  );

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      close_valid <= 1'b0;
      ar_new <= 1'b0;
      close_new <= 1'b0;
      close_turn <= 1'b0;
    end else begin
      ar_new <= ar_take;
      close_new <= close_take;
      if (ar_any && close_due) begin
        close_turn <= !close_turn;
      end
      if (ar_take) begin
        ar_valid <= 1'b1;
      end else if (ar_ready) begin
        ar_valid <= 1'b0;
      end
      if (close_take) begin
        close_valid <= 1'b1;
      end else if (close_ready) begin
        close_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    if (ar_take) begin
      ar_entry <= ar_index;
    end
    if (close_take) begin
      close_entry <= close_index;
    end
  end

  // Memory reads and closing messages share one read of the line, which each needs once, in the cycle after its
  // pick. Where both are picked in one cycle they take turns. The line is kept for the cycles that its register
  // waits for its ready.
  logic [31:5] held_line;
  logic [31:5] ar_line_kept;
  logic [31:5] close_line_kept;

  assign held_line = line_at[ar_new ? ar_entry : close_entry];
  assign ar_line = ar_new ? held_line : ar_line_kept;
  assign close_line = close_new ? held_line : close_line_kept;

  always_ff @(posedge clk_sys) begin
    if (ar_new) begin
      ar_line_kept <= held_line;
    end
    if (close_new) begin
      close_line_kept <= held_line;
    end
  end

  assign close_cores = held_at[close_entry];
  assign close_type = error_at[close_entry] ? SNP_RELEASE
                      : (mode_at[close_entry] ? SNP_CLOSE_UPDATE : SNP_CLOSE_INVALIDATE);

  // ---------------------------------------------------------------------------------------------------------------
  // line jobs: a write's merge for the master, or a read's forwarded line into its slot

  // A gate whose W beats are in keeps its memory write back until the next gate of its line is found, so no entry
  // behind it can retire during the search.
  logic               seek_valid;
  logic [ENTRY_W-1:0] seek_entry;
  logic [ENTRY_W-1:0] seek_origin;
  logic [N-1:0]       seek_hold;

  logic [N-1:0]       job_cand;
  logic [ENTRY_W-1:0] job_index;
  logic               job_any;
  logic               job_write;
  logic [N-1:0]       job_started;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      seek_hold[i] = seek_pending[i] || (seek_valid && (seek_origin == ENTRY_W'(i)));
      job_started[i] = job_valid && (job_entry == ENTRY_W'(i));
      job_cand[i] = ((write[i] && (phase[i] == ANSWER) && (pend[i] == 2'd0) && landed[i] && !has_pred[i]
                      && !seek_hold[i] && line_room)
                     || ((phase[i] == COPY_WAIT) && copy_room))
                    && !job_started[i];
    end
  end

  dma_pick #(.N(N), .W(ENTRY_W), .LOW(8)) u_job_pick (
    .request (job_cand),
    .mark    (write),
    .start   (oldest_entry),
    .grant   (),
    .index   (job_index),
    .any     (job_any),
    .marked  (job_write)
  );


  assign line_start = job_valid && !job_copy;
  assign job_line = line_at[job_entry];

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= job_any;
    end
  end

  always_ff @(posedge clk_sys) begin
    job_copy <= !job_write;
    job_entry <= job_index;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // retirement, one entry a cycle

  logic [N-1:0]       retire_cand;
  logic [ENTRY_W-1:0] retire_index;
  logic               retire_any;
  logic               retire_valid;
  logic [ENTRY_W-1:0] retire_entry;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      retire_cand[i] = (phase[i] == RETIRE_WAIT) && !retiring[i];
    end
  end

  dma_pick #(.N(N), .W(ENTRY_W), .LOW(8)) u_retire_pick (
    .request (retire_cand),
    .mark    ('0),
    .start   (oldest_entry),
    .grant   (),
    .index   (retire_index),
    .any     (retire_any),
    .marked  ()
  );

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= retire_any;
    end
  end

  always_ff @(posedge clk_sys) begin
    retire_entry <= retire_index;
  end

  // completed writes go back to their port, which answers B in AW order
  assign wcomp_tag = tag_at[retire_entry];
  assign wcomp_error = error_at[retire_entry];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      wcomp_valid[p] = retire_valid && write_at[retire_entry] && (port_at[retire_entry] == 2'(p));
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // gate search: once a gate's W beats are in, the next write of its line still waiting for W becomes the gate.
  // The search walks the line's successors one a cycle, and no read is allocated meanwhile, since its line may have
  // no gate for those cycles.

  logic [N-1:0]       seek_cand;
  logic [N-1:0]       seek_grant;
  logic [ENTRY_W-1:0] seek_index;
  logic               seek_any;
  logic [N-1:0]       next_hit;
  logic [N-1:0]       next_open;
  logic               next_any;
  logic               next_is_open;
  logic [ENTRY_W-1:0] next_index;
  logic [N-1:0]       landing;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      landing[i] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        landing[i] = landing[i] || (wdone_valid[p] && (wdone_entry[p] == ENTRY_W'(i)));
      end
      seek_cand[i] = seek_pending[i] && !seek_valid;
      next_hit[i] = seek_valid && valid[i] && has_pred[i] && (pred[i] == seek_entry);
      next_open[i] = write[i] && !landed[i] && !landing[i];
    end
    next_any = |next_hit;
    next_is_open = |(next_hit & next_open);
    next_index = '0;
    for (int i = 0; i < N; i++) begin
      next_index = next_index | (next_hit[i] ? ENTRY_W'(i) : '0);
    end
  end

  dma_pick #(.N(N), .W(ENTRY_W)) u_seek_pick (
    .request (seek_cand),
    .mark    ('0),
    .start   ('0),
    .grant   (seek_grant),
    .index   (seek_index),
    .any     (seek_any),
    .marked  ()
  );

  logic [N-1:0] seek_pending_next;
  logic [N-1:0] tail_next;

  // Reads are held back from a gate's landing on. For that the landing gate counts as having a successor whenever
  // a write is allocated in the same cycle, which keeps the compare off this path.
  logic [N-1:0] seek_landing;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      seek_landing[i] = landing[i] && gate[i] && (!tail[i] || (alloc_valid && new_write));
    end
  end

  assign reads_blocked_next = ((seek_pending & ~seek_grant) != '0) || (seek_landing != '0) || seek_any
                              || (seek_valid && next_any && !next_is_open);

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      seek_valid <= 1'b0;
    end else begin
      if (seek_any) begin
        seek_valid <= 1'b1;
      end else if (seek_valid && (!next_any || next_is_open)) begin
        seek_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    if (seek_any) begin
      seek_entry <= seek_index;
      seek_origin <= seek_index;
    end else if (seek_valid) begin
      seek_entry <= next_index;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // entry updates

  // An entry behind a read waits only until the read's line is in its slot, not until the read retires. A read
  // retires in its port's R order, which can wait on reads that wait on that very entry.

  logic [N-1:0] rsp_hit;
  logic [N-1:0] answer_hit;
  logic [N-1:0] accept_hit;
  logic [N-1:0] memr_hit;
  logic [N-1:0] memb_hit;
  logic [N-1:0] copy_hit;
  logic [N-1:0] done_hit;
  logic [N-1:0] rdone_hit;
  logic [N-1:0] sel_hit;
  logic [1:0]   answer_bit;

  assign answer_bit = answer_core ? 2'b10 : 2'b01;

  // releases and landed reads that the allocation sees in the same cycle
  always_comb begin
    for (int i = 0; i < N; i++) begin
      retire_release[i] = has_pred[i] && retire_valid && (pred[i] == retire_entry);
      in_slot[i] = !write[i] && ((phase[i] == READY) || (phase[i] == RETIRE_WAIT)
                                 || ((phase[i] == FILLING)
                                     && ((memr_valid && memr_beat && (memr_entry == ENTRY_W'(i)))
                                         || (copy_done_valid && (copy_done_entry == ENTRY_W'(i))))));
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      rsp_hit[i] = lk_rsp_valid && (lk_rsp_entry == ENTRY_W'(i));
      answer_hit[i] = answer_valid && (answer_entry == ENTRY_W'(i));
      accept_hit[i] = lk_req_valid && lk_req_ready && (lk_req_entry == ENTRY_W'(i));
      memr_hit[i] = memr_valid && (memr_entry == ENTRY_W'(i));
      memb_hit[i] = memb_valid && (memb_entry == ENTRY_W'(i));
      copy_hit[i] = copy_done_valid && (copy_done_entry == ENTRY_W'(i));
      done_hit[i] = cl_done_valid && (cl_done_entry == ENTRY_W'(i));
      rdone_hit[i] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        rdone_hit[i] = rdone_hit[i] || (rdone_valid[p] && (rdone_entry[p] == ENTRY_W'(i)));
      end
      release_hit[i] = retire_release[i]
                       || (has_pred[i] && memr_valid && memr_beat && (pred[i] == memr_entry))
                       || (has_pred[i] && copy_done_valid && (pred[i] == copy_done_entry));
      sel_hit[i] = sel_issue && (sel_entry == ENTRY_W'(i));
      answer_last[i] = answer_hit[i] && ((pend[i] & ~answer_bit) == 2'd0) && !got_data[i] && !answer_dirty;
      tail_next[i] = tail[i] && !(alloc_valid && !ahead && tail_hit[i]);
      // a gate that is the tail loses its tail bit only to a write, since a read is placed ahead of it
      seek_pending_next[i] = (seek_pending[i] && !seek_grant[i])
                             || (landing[i] && gate[i] && (!tail[i] || (alloc_valid && new_write && tail_hit[i])));
    end
  end

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      for (int i = 0; i < N; i++) begin
        phase[i] <= FREE;
      end
      seek_pending <= '0;
    end else begin
      seek_pending <= seek_pending_next;
      for (int i = 0; i < N; i++) begin
        if (alloc_onehot[i]) begin
          phase[i] <= LK_WAIT;
        end else begin
          case (phase[i])
            LK_WAIT: begin
              if (sel_hit[i] || direct_busy[i]) begin
                phase[i] <= LK_BUSY;
              end
            end
            LK_BUSY: begin
              if (rsp_hit[i]) begin
                if (lk_rsp_kind == LOOKUP_RETRY) begin
                  phase[i] <= (woken[i] || lk_wake) ? LK_WAIT : RETRY;
                end else begin
                  phase[i] <= ANSWER;
                end
              end
            end
            RETRY: begin
              if (lk_wake) begin
                phase[i] <= LK_WAIT;
              end
            end
            ANSWER: begin
              if (!write[i] && (pend[i] == 2'd0)) begin
                phase[i] <= got_data[i] ? COPY_WAIT : AR_WAIT;
              end else if (job_started[i]) begin
                phase[i] <= B_WAIT;
              end
            end
            AR_WAIT: begin
              if (ar_started[i]) begin
                phase[i] <= FILLING;
              end
            end
            COPY_WAIT: begin
              if (job_started[i]) begin
                phase[i] <= FILLING;
              end
            end
            FILLING: begin
              if ((memr_hit[i] && memr_beat) || copy_hit[i]) begin
                phase[i] <= READY;
              end
            end
            READY: begin
              if (rdone_hit[i]) begin
                phase[i] <= RETIRE_WAIT;
              end
            end
            B_WAIT: begin
              if (memb_hit[i]) begin
                phase[i] <= (held[i] != 2'd0) ? CLOSE_WAIT : RETIRE_WAIT;
              end
            end
            CLOSE_WAIT: begin
              if (close_started[i]) begin
                phase[i] <= CLOSING;
              end
            end
            CLOSING: begin
              if (done_hit[i]) begin
                phase[i] <= RETIRE_WAIT;
              end
            end
            RETIRE_WAIT: begin
              if (retiring[i]) begin
                phase[i] <= FREE;
              end
            end
            default: begin
              phase[i] <= FREE;
            end
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    for (int i = 0; i < N; i++) begin
      if (alloc_onehot[i]) begin
        tail[i] <= !ahead;
        passing[i] <= ahead;
        gate[i] <= new_write && !any_open;
        pred[i] <= new_pred;
        has_pred[i] <= new_has_pred;
        landed[i] <= !new_write;
        woken[i] <= 1'b0;
        accepted[i] <= 1'b0;
        pend[i] <= '0;
        held[i] <= '0;
        got_data[i] <= 1'b0;
        error[i] <= 1'b0;
      end else begin
        tail[i] <= tail_next[i];

        // a read placed ahead of this gate becomes its predecessor
        if (alloc_valid && !new_write && gate_hit[i]) begin
          pred[i] <= alloc_entry;
          has_pred[i] <= 1'b1;
        end else if (release_hit[i]) begin
          has_pred[i] <= 1'b0;
        end

        if (landing[i]) begin
          landed[i] <= 1'b1;
          gate[i] <= 1'b0;
        end else if (seek_valid && next_hit[i] && next_open[i]) begin
          gate[i] <= 1'b1;
        end

        if (sel_hit[i]) begin
          woken[i] <= 1'b0;
        end else if (lk_wake && ((phase[i] == LK_BUSY) || direct_busy[i])) begin
          woken[i] <= 1'b1;
        end

        if (accept_hit[i]) begin
          accepted[i] <= 1'b1;
        end

        if (rsp_hit[i] && (lk_rsp_kind == LOOKUP_SNOOP)) begin
          pend[i] <= lk_rsp_cores;
          held[i] <= write[i] ? lk_rsp_cores : 2'd0;
        end else if (answer_hit[i]) begin
          pend[i] <= pend[i] & ~answer_bit;
        end

        if (answer_hit[i] && answer_dirty) begin
          got_data[i] <= 1'b1;
        end

        if (memr_hit[i] && memr_error) begin
          error[i] <= 1'b1;
        end else if (memb_hit[i]) begin
          error[i] <= memb_error;
        end
      end
    end
  end

  // an entry's own fields are written once, at allocation, through the entry's clock gate
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk_sys),
      .enable      (alloc_onehot[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [31:5] line_q;
    logic        write_q;
    logic [1:0]  port_q;
    logic        mode_q;
    logic [5:0]  tag_q;

    always_ff @(posedge entry_clk) begin
      line_q <= new_line;
      write_q <= new_write;
      port_q <= new_port;
      mode_q <= cfg_update_mode[new_port];
      tag_q <= new_tag;
    end

    assign line[i] = line_q;
    assign write[i] = write_q;
    assign port[i] = port_q;
    assign mode[i] = mode_q;
    assign tag[i] = tag_q;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // outputs to the ports

  always_comb begin
    line_ready = '0;
    line_error = '0;
    for (int i = 0; i < N; i++) begin
      line_ready[i] = (phase[i] == READY);
      line_error[i] = error[i];
    end
  end

  // core event checks: any entry of the line whose lookup was accepted, two edges after the address
  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      evchk_busy <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        logic busy;
        busy = 1'b0;
        for (int i = 0; i < N; i++) begin
          busy = busy || (valid[i] && accepted[i] && check_match[c][i]);
        end
        evchk_busy[c] <= busy;
      end
    end
  end

  assign idle = (valid == '0) && !lk_req_valid && !sel_valid && !ar_valid && !close_valid && !job_valid
                && !retire_valid && !seek_valid;

endmodule

// Line collection, forwarded-line registers and the line-wide data paths around the staging buffer.
// The beats of a core's DATA answer are collected from the snoop engines' beat registers, and the forwarding register
// takes the line that the top's arbitration picks. A lookup that may bring back a core's line takes one of the
// MERGE_LINES registers, found later by its owning entry. When the master reads a write's slot, each byte comes from
// the DMA where the mask is set and from the core's line elsewhere. A read's forwarded line is copied into its slot
// instead, and closing messages collect their update bytes from the slot on the way out.
module dma_merge
  import fennel_pkg::*;
(
  input  logic                   clk_sys,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // answers from the snoop engines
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
  output logic                   answer_valid,
  output logic [ENTRY_W-1:0]     answer_entry,
  output logic                   answer_core,
  output logic                   answer_dirty,

  // register pool
  output logic                   room_read,
  output logic [3:0]             room_write,
  input  logic                   take_valid,
  input  logic [ENTRY_W-1:0]     take_entry,
  input  logic                   take_write,
  input  logic [1:0]             take_port,
  input  logic [1:0]             drop_valid,
  input  logic [ENTRY_W-1:0]     drop_entry [2],

  // line jobs: merge a write for the master, or copy a read's line into its slot
  input  logic                   job_valid,
  input  logic                   job_copy,
  input  logic [ENTRY_W-1:0]     job_entry,
  output logic                   copy_room,
  output logic                   fetch_valid,
  output logic [ENTRY_W-1:0]     fetch_entry,
  input  logic [255:0]           fetch_data,

  // merged line to the master
  output logic                   line_valid,
  output logic [255:0]           line_data,
  output logic [31:0]            line_strb,

  // forwarded read line into its slot
  output logic [1:0]             copy_valid,
  input  logic [1:0]             copy_ready,
  output logic [ENTRY_W-1:0]     copy_entry,
  output logic [255:0]           copy_data,
  output logic                   copy_done_valid,
  output logic [ENTRY_W-1:0]     copy_done_entry,

  // closing messages
  input  logic                   close_valid,
  output logic                   close_ready,
  input  logic [ENTRY_W-1:0]     close_entry,
  input  logic [2:0]             close_type,
  input  logic [1:0]             close_cores,
  input  logic [31:5]            close_line,
  output logic                   update_valid,
  input  logic                   update_ready,
  output logic [ENTRY_W-1:0]     update_entry,
  input  logic                   update_back,
  input  logic [255:0]           update_data,

  // byte masks, one read a cycle
  output logic [ENTRY_W-1:0]     mask_entry,
  input  logic [31:0]            mask,

  output logic                   cl_valid,
  input  logic                   cl_ready,
  output logic [ENTRY_W-1:0]     cl_entry,
  output logic [1:0]             cl_cores,
  output logic [2:0]             cl_type,
  output logic [31:5]            cl_addr,
  output logic [255:0]           cl_data,
  output logic [31:0]            cl_mask,

  output logic                   idle
);

  localparam int SHARED_FIRST = 5;

  // line collection, four beat registers for each engine, each clocked only when its beat arrives
  logic [255:0] engine_line [2];

  for (genvar e = 0; e < 2; e++) begin : g_engine
    logic         beat_line;
    logic [63:0]  line_beat [4];
    logic [255:0] collected;

    assign beat_line = fwd_beat_valid[e] && (fwd_beat_resp[2 * e +: 2] == RSP_DATA);

    for (genvar b = 0; b < 4; b++) begin : g_beat
      logic        beat_clk;
      logic [63:0] beat_word;

      clock_gate u_gate (
        .clk         (clk_sys),
        .enable      (beat_line && (fwd_beat_index[2 * e +: 2] == 2'(b))),
        .test_enable (test_mode),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_word <= fwd_beat_data[64 * e +: 64];
      end

      assign line_beat[b] = beat_word;
    end

    // A held line takes its last beat from its register, a new line straight from the engine's beat register.
    for (genvar q = 0; q < 4; q++) begin : g_last_beat
      assign collected[192 + 16 * q +: 16] = fwd_held_select[4 * e + q] ? line_beat[3][16 * q +: 16]
                                                                       : fwd_beat_data[64 * e + 16 * q +: 16];
    end

    assign collected[191:0] = {line_beat[2], line_beat[1], line_beat[0]};
    assign engine_line[e] = collected;
  end

  // forwarding register, clocked only when a line is forwarded
  logic         forward_clk;
  logic [255:0] fwd_data;

  clock_gate u_forward_gate (
    .clk         (clk_sys),
    .enable      ((fwd_held != 2'b00) || (fwd_beat_last != 2'b00)),
    .test_enable (test_mode),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    for (int g = 0; g < 8; g++) begin
      fwd_data[32 * g +: 32] <= engine_line[fwd_line_select[g]][32 * g +: 32];
    end
  end

  // answers are registered for the table, while a DATA line goes straight into its register
  logic               fq_valid;
  logic [ENTRY_W-1:0] fq_entry;
  logic               fq_core;
  logic               fq_dirty;

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      fq_valid <= 1'b0;
    end else begin
      fq_valid <= fwd_valid;
    end
  end

  always_ff @(posedge clk_sys) begin
    if (fwd_valid) begin
      fq_entry <= fwd_entry;
      fq_core <= fwd_core;
      fq_dirty <= fwd_dirty;
    end
  end

  assign answer_valid = fq_valid;
  assign answer_entry = fq_entry;
  assign answer_core = fq_core;
  assign answer_dirty = fq_dirty;

  // pool: register 0 is kept for reads, 1 to 4 for each port's writes, the rest are shared
  logic [MERGE_LINES-1:0] used;
  logic                   named_valid;
  logic [MERGE_LINES-1:0] named_pick;
  logic [ENTRY_W-1:0]     named_entry;
  logic [MERGE_LINES-1:0] named;
  logic [MERGE_LINES-1:0] has_data;
  logic [ENTRY_W-1:0]     owner [MERGE_LINES];
  logic [255:0]           line [MERGE_LINES];
  logic                   shared_free;
  logic [MERGE_LINES-1:0] shared_pick;
  logic [MERGE_LINES-1:0] take_pick;
  logic [4:0]             reserved;

  always_comb begin
    shared_pick = '0;
    for (int i = MERGE_LINES - 1; i >= SHARED_FIRST; i--) begin
      if (!used[i]) begin
        shared_pick = '0;
        shared_pick[i] = 1'b1;
      end
    end
  end

  assign shared_free = (shared_pick != '0);
  assign room_read = !used[0] || shared_free;
  assign reserved = take_write ? 5'd1 + 5'(take_port) : 5'd0;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      room_write[i] = !used[1 + i] || shared_free;
    end
    take_pick = shared_pick;
    if (!used[reserved]) begin
      take_pick = '0;
      take_pick[reserved] = 1'b1;
    end
  end

  // owner matches
  logic [MERGE_LINES-1:0] fq_hit;
  logic [MERGE_LINES-1:0] drop_hit;
  logic [MERGE_LINES-1:0] drop_hit_b;
  logic [MERGE_LINES-1:0] job_hit;
  logic [MERGE_LINES-1:0] copy_hit;

  logic                   j1_valid;
  logic                   j1_copy;
  logic [ENTRY_W-1:0]     j1_entry;
  logic                   j2_valid;
  logic                   j2_copy;
  logic [ENTRY_W-1:0]     j2_entry;
  logic [MERGE_LINES-1:0] j2_hit;
  logic                   j2_data;
  logic                   j3_valid;
  logic                   j3_copy;
  logic [ENTRY_W-1:0]     j3_entry;
  logic [MERGE_LINES-1:0] j3_hit;
  logic                   j3_data;
  logic [31:0]            j3_mask;
  logic [MERGE_LINES-1:0] j3_release;

  always_comb begin
    for (int i = 0; i < MERGE_LINES; i++) begin
      fq_hit[i] = used[i] && named[i] && fwd_valid && fwd_dirty && (owner[i] == fwd_entry);
      drop_hit[i] = used[i] && named[i] && drop_valid[0] && (owner[i] == drop_entry[0]);
      drop_hit_b[i] = used[i] && named[i] && drop_valid[1] && (owner[i] == drop_entry[1]);
      job_hit[i] = used[i] && named[i] && (owner[i] == j1_entry);
    end
  end

  assign j3_release = (j3_valid && !j3_copy) ? j3_hit : '0;

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      for (int i = 0; i < MERGE_LINES; i++) begin
        if (take_valid && take_pick[i]) begin
          used[i] <= 1'b1;
        end else if (drop_hit[i] || drop_hit_b[i] || j3_release[i] || (copy_done_valid && copy_hit[i])) begin
          used[i] <= 1'b0;
        end
      end
    end
  end

  // The owner is written a cycle after the register is taken, to keep it off the table's allocation path. No answer
  // or release can name the entry that early, and matches wait for the name.

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      named_valid <= 1'b0;
    end else begin
      named_valid <= take_valid;
    end
  end

  always_ff @(posedge clk_sys) begin
    named_pick <= take_pick;
    named_entry <= take_entry;
    for (int i = 0; i < MERGE_LINES; i++) begin
      if (take_valid && take_pick[i]) begin
        named[i] <= 1'b0;
      end else if (named_valid && named_pick[i]) begin
        named[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    for (int i = 0; i < MERGE_LINES; i++) begin
      if (named_valid && named_pick[i]) begin
        owner[i] <= named_entry;
        has_data[i] <= 1'b0;
      end else if (fq_hit[i]) begin
        has_data[i] <= 1'b1;
      end
    end
  end

  // each forwarded line has its own clock gate, opened only for its DATA answer
  for (genvar i = 0; i < MERGE_LINES; i++) begin : g_line
    logic line_clk;

    clock_gate u_gate (
      .clk         (clk_sys),
      .enable      (fq_hit[i]),
      .test_enable (test_mode),
      .gated_clk   (line_clk)
    );

    logic [255:0] line_q;

    always_ff @(posedge line_clk) begin
      line_q <= fwd_data;
    end

    assign line[i] = line_q;
  end

  // line job pipeline, aligned with the staging read: job, address register, macro, read register
  assign fetch_valid = job_valid && !job_copy;
  assign fetch_entry = job_entry;

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      j1_valid <= 1'b0;
      j2_valid <= 1'b0;
      j3_valid <= 1'b0;
    end else begin
      j1_valid <= job_valid;
      j2_valid <= j1_valid;
      j3_valid <= j2_valid;
    end
  end

  always_ff @(posedge clk_sys) begin
    j1_copy <= job_copy;
    j1_entry <= job_entry;
    j2_copy <= j1_copy;
    j2_entry <= j1_entry;
    j2_hit <= job_hit;
    j2_data <= |(job_hit & has_data);
    j3_copy <= j2_copy;
    j3_entry <= j2_entry;
    j3_hit <= j2_hit;
    j3_data <= j2_data;
    j3_mask <= mask;
  end

  // one forwarded line out of the pool, for the merge or, in free cycles, for a copy
  logic                   copy_busy;
  logic [MERGE_LINES-1:0] line_select;
  logic [255:0]           forwarded;

  assign line_select = j3_valid ? j3_hit : copy_hit;

  logic [4:0]   select_index;
  logic [255:0] line_at [32];

  always_comb begin
    select_index = '0;
    for (int i = 0; i < MERGE_LINES; i++) begin
      select_index = select_index | (line_select[i] ? 5'(i) : 5'd0);
    end
    for (int i = 0; i < 32; i++) begin
      line_at[i] = (i < MERGE_LINES) ? line[i % MERGE_LINES] : '0;
    end
  end

  assign forwarded = line_at[select_index];

  // Merged line: DMA bytes where the mask is set, the core's bytes elsewhere, zeros where neither wrote. The master
  // registers it in its line queue, so it is not registered here.
  assign line_valid = j3_valid && !j3_copy;
  assign line_strb = j3_data ? 32'hffff_ffff : j3_mask;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      line_data[8 * b +: 8] = j3_mask[b] ? fetch_data[8 * b +: 8] : (j3_data ? forwarded[8 * b +: 8] : 8'd0);
    end
  end

  // A read's forwarded line is written into its slot by halves, in cycles when no merge needs the line select.
  // Its register is let go once both halves are in.
  logic [1:0] copy_left;

  assign copy_busy = (copy_left != 2'b00);
  assign copy_valid = j3_valid ? 2'b00 : copy_left;
  assign copy_data = forwarded;
  assign copy_room = !copy_busy && !(job_valid && job_copy) && !(j1_valid && j1_copy) && !(j2_valid && j2_copy)
                     && !(j3_valid && j3_copy);

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      copy_left <= 2'b00;
      copy_done_valid <= 1'b0;
    end else begin
      if (j3_valid && j3_copy) begin
        copy_left <= 2'b11;
      end else begin
        copy_left <= copy_left & ~copy_ready;
      end
      copy_done_valid <= copy_busy && ((copy_left & ~copy_ready) == 2'b00);
    end
  end

  always_ff @(posedge clk_sys) begin
    if (j3_valid && j3_copy) begin
      copy_entry <= j3_entry;
      copy_hit <= j3_hit;
    end
  end

  assign copy_done_entry = copy_entry;

  // closing messages: update bytes are read from the slot, three cycles behind the request
  logic               c_take;
  logic               c_update;
  logic [2:0]         c_valid;
  logic [ENTRY_W-1:0] c_entry [3];
  logic [2:0]         c_type [3];
  logic [1:0]         c_cores [3];
  logic [26:0]        c_line [3];
  logic [31:0]        c_mask;
  logic [1:0]         cq_used;
  logic [2:0]         c_credit;

  // The mask has one read a cycle. A write job reads it two cycles after the job, and an update close in the
  // cycle it is taken, one cycle later or two, whichever is free first. A close that finds none free waits.
  logic        job_write;
  logic        j1_write;
  logic        j2_write;
  logic        c_now_free;
  logic        c_early_free;
  logic        c_late_free;
  logic        c_mask_free;
  logic [1:0]  c_early;
  logic [1:0]  c_late;
  logic [31:0] c_mask_0;
  logic [31:0] c_mask_1;

  assign job_write = job_valid && !job_copy;
  assign j1_write = j1_valid && !j1_copy;
  assign j2_write = j2_valid && !j2_copy;
  assign c_now_free = !j2_write && !c_early[0] && !c_late[1];
  assign c_early_free = !j1_write && !c_late[0];
  assign c_late_free = !job_write;
  assign c_mask_free = c_now_free || c_early_free || c_late_free;

  assign c_update = (close_type == SNP_CLOSE_UPDATE);
  assign update_valid = close_valid && c_update && (c_credit != 3'd0) && c_mask_free;
  assign update_entry = close_entry;
  assign close_ready = (c_credit != 3'd0) && (!c_update || (update_ready && c_mask_free));
  assign c_take = close_valid && close_ready;

  always_comb begin
    if (j2_write) begin
      mask_entry = j2_entry;
    end else if (c_early[0]) begin
      mask_entry = c_entry[0];
    end else if (c_late[1]) begin
      mask_entry = c_entry[1];
    end else begin
      mask_entry = close_entry;
    end
  end

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      c_early <= '0;
      c_late <= '0;
    end else begin
      c_early <= {c_early[0], c_take && c_update && !c_now_free && c_early_free};
      c_late <= {c_late[0], c_take && c_update && !c_now_free && !c_early_free};
    end
  end

  assert property (@(posedge clk_sys) disable iff (!rst_n)
                   $onehot0({j2_write, c_early[0], c_late[1], c_take && c_update && c_now_free}));

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      c_valid <= '0;
    end else begin
      c_valid <= {c_valid[1:0], c_take};
    end
  end

  always_ff @(posedge clk_sys) begin
    c_entry[0] <= close_entry;
    c_type[0] <= close_type;
    c_cores[0] <= close_cores;
    c_line[0] <= close_line;
    for (int s = 1; s < 3; s++) begin
      c_entry[s] <= c_entry[s-1];
      c_type[s] <= c_type[s-1];
      c_cores[s] <= c_cores[s-1];
      c_line[s] <= c_line[s-1];
    end
    c_mask_0 <= mask;
    c_mask_1 <= c_mask_0;
    c_mask <= c_late[1] ? mask : (c_early[1] ? c_mask_0 : c_mask_1);
  end

  // two-deep queue behind the cl_* register, each entry and the register behind its own clock gate
  logic               c_is_update;
  logic [255:0]       c_data;
  logic [31:0]        c_bytes;
  logic [ENTRY_W-1:0] cq_entry [2];
  logic [2:0]         cq_type [2];
  logic [1:0]         cq_cores [2];
  logic [31:5]        cq_line [2];
  logic [255:0]       cq_data [2];
  logic [31:0]        cq_mask [2];
  logic               cq_head;
  logic               cq_tail;
  logic               cq_push;
  logic               cq_pop;
  logic               cl_free;
  logic               cl_load;

  assign c_is_update = (c_type[2] == SNP_CLOSE_UPDATE);
  // bytes outside the mask were never written by the DMA, so they leave as zeros
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      c_data[8 * b +: 8] = (c_is_update && update_back && c_mask[b]) ? update_data[8 * b +: 8] : 8'd0;
    end
  end

  assign c_bytes = c_is_update ? c_mask : '0;
  assign cl_free = !cl_valid || cl_ready;
  assign cq_pop = (cq_used != 2'd0) && cl_free;
  assign cq_push = c_valid[2] && !((cq_used == 2'd0) && cl_free);
  assign cl_load = cq_pop || (c_valid[2] && cl_free);

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic               slot_clk;
    logic [ENTRY_W-1:0] entry_q;
    logic [2:0]         type_q;
    logic [1:0]         cores_q;
    logic [31:5]        line_q;
    logic [255:0]       data_q;
    logic [31:0]        mask_q;

    clock_gate u_gate (
      .clk         (clk_sys),
      .enable      (cq_push && (cq_tail == 1'(i))),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry_q <= c_entry[2];
      type_q <= c_type[2];
      cores_q <= c_cores[2];
      line_q <= c_line[2];
      data_q <= c_data;
      mask_q <= c_bytes;
    end

    assign cq_entry[i] = entry_q;
    assign cq_type[i] = type_q;
    assign cq_cores[i] = cores_q;
    assign cq_line[i] = line_q;
    assign cq_data[i] = data_q;
    assign cq_mask[i] = mask_q;
  end

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      cq_head <= 1'b0;
      cq_tail <= 1'b0;
      cq_used <= 2'd0;
      cl_valid <= 1'b0;
      c_credit <= 3'd3;
    end else begin
      if (cq_push) begin
        cq_tail <= !cq_tail;
      end
      if (cq_pop) begin
        cq_head <= !cq_head;
      end
      cq_used <= cq_used + {1'b0, cq_push} - {1'b0, cq_pop};
      if (cl_load) begin
        cl_valid <= 1'b1;
      end else if (cl_ready) begin
        cl_valid <= 1'b0;
      end
      c_credit <= c_credit - {2'b00, c_take} + {2'b00, cl_valid && cl_ready};
    end
  end

  logic cl_clk;

  clock_gate u_cl_gate (
    .clk         (clk_sys),
    .enable      (cl_load),
    .test_enable (test_mode),
    .gated_clk   (cl_clk)
  );

  always_ff @(posedge cl_clk) begin
    cl_entry <= cq_pop ? cq_entry[cq_head] : c_entry[2];
    cl_type <= cq_pop ? cq_type[cq_head] : c_type[2];
    cl_cores <= cq_pop ? cq_cores[cq_head] : c_cores[2];
    cl_addr <= cq_pop ? cq_line[cq_head] : c_line[2];
    cl_data <= cq_pop ? cq_data[cq_head] : c_data;
    cl_mask <= cq_pop ? cq_mask[cq_head] : c_bytes;
  end

  assign idle = (c_valid == 3'd0) && (cq_used == 2'd0) && !cl_valid && !j1_valid && !j2_valid && !j3_valid
                && !copy_busy && !copy_done_valid;

endmodule

// Snoop engine for one core.
// Requests from the tag pipeline wait in a queue, and closing messages in the link's closing store, and both take
// turns at the request channel's output register, which reloads in the cycle its beat is taken, so the channel
// carries back to back beats. A CLOSE_UPDATE leaves as two beats of 16 bytes. Each READ, HOLD or HOLD_DATA reserves
// a place for its answer before it is sent, and the answers come back in request order. The partition collects a
// DATA answer's four beats from the beat register here, and the line goes to the forwarding bus ahead of any
// single-beat answer of this engine.
module scu_snoop
  import fennel_pkg::*;
#(
  parameter int CLOSE_W = 2,
  parameter int REQUEST_DEPTH = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // requests from the tag pipeline
  input  logic               request_valid,
  input  logic [2:0]         request_type,
  input  logic [31:5]        request_line,
  input  logic [ENTRY_W-1:0] request_entry,
  output logic [REQUEST_DEPTH-1:0] request_used,

  // oldest closing message for this core, held in the shared closing store
  input  logic               close_valid,
  input  logic [2:0]         close_type,
  input  logic               close_update,
  input  logic [31:5]        close_addr,
  input  logic [CLOSE_W-1:0] close_slot,
  input  logic [255:0]       close_data,
  input  logic [31:0]        close_mask,
  output logic               close_pop,

  // core channels
  output logic               snp_valid,
  input  logic               snp_ready,
  output logic [2:0]         snp_type,
  output logic [31:5]        snp_addr,
  output logic [127:0]       snp_data,
  output logic [15:0]        snp_strb,
  output logic               snp_last,
  input  logic               rsp_valid,
  input  logic [1:0]         rsp_resp,
  input  logic [63:0]        rsp_data,
  input  logic               rsp_last,

  // closing messages the core has accepted
  output logic               close_accept,
  output logic [CLOSE_W-1:0] close_accept_slot,
  output logic               close_invalidate,
  output logic [31:5]        close_line,

  // answers for the forwarding bus
  output logic               small_valid,
  output logic [ENTRY_W-1:0] small_entry,
  input  logic               small_pop,
  output logic               line_valid,
  output logic               line_urgent,
  output logic               line_valid_next,
  output logic               line_urgent_next,
  output logic [ENTRY_W-1:0] line_entry,
  input  logic               line_grant,

  // beat register and held line, for the line collection in the partition
  output logic               beat_valid,
  output logic [1:0]         beat_resp,
  output logic [63:0]        beat_data,
  output logic [1:0]         beat_index,
  output logic               beat_line_last,
  output logic               held,
  output logic [3:0]         held_select
);

  localparam int REQUEST_SLOTS = REQUEST_DEPTH + 1;
  localparam int ANSWER_DEPTH = 8;

  // output register of the request channel
  logic               out_request;
  logic               out_close;
  logic [ENTRY_W-1:0] out_entry;
  logic [CLOSE_W-1:0] out_slot;
  logic               out_free;
  logic               out_taken;

  assign out_free = ~snp_valid | snp_ready;
  assign out_taken = snp_valid & snp_ready;

  // request queue
  logic [2:0]         request_slot_type [REQUEST_SLOTS];
  logic [26:0]        request_slot_line [REQUEST_SLOTS];
  logic [ENTRY_W-1:0] request_slot_entry [REQUEST_SLOTS];
  logic [REQUEST_SLOTS-1:0] request_read_select;
  logic                 queued;
  logic [REQUEST_SLOTS-1:0] request_write_select;
  logic [REQUEST_SLOTS-1:0] request_slot_busy;
  logic               request_push;
  logic               request_pop;
  logic               request_available;
  logic [2:0]         next_type;
  logic [31:5]        next_line;
  logic [ENTRY_W-1:0] next_entry;

  // With an empty queue a request goes straight to the output register, five cycles after the port register. The
  // head is read through a one-hot copy of the read pointer, and whether the queue holds anything is a register.
  always_comb begin
    if (queued) begin
      next_type = '0;
      next_line = '0;
      next_entry = '0;
      for (int i = 0; i < REQUEST_SLOTS; i++) begin
        next_type = next_type | ({3{request_read_select[i]}} & request_slot_type[i]);
        next_line = next_line | ({27{request_read_select[i]}} & request_slot_line[i]);
        next_entry = next_entry | ({ENTRY_W{request_read_select[i]}} & request_slot_entry[i]);
      end
    end else begin
      next_type = request_type;
      next_line = request_line;
      next_entry = request_entry;
    end
  end

  // Answer places. A place is taken when a request's handshake completes, so the count never waits for the late
  // request of the tag pipeline, and a request in the output register is counted before another one may load.
  logic [3:0] credits;
  logic       credit_return;
  logic       credit_ok;

  assign credit_ok = (snp_valid & out_request) ? (credits > 4'd1) : (credits != 4'd0);
  assign request_available = (queued | request_valid) & credit_ok;

  // closing messages
  logic close_available;
  logic update_half;
  logic update_half_data;
  logic head_update;

  assign close_available = close_valid;
  assign head_update = close_update;

  // choose the next beat: the second half of an update first
  logic load_second;
  logic load_close;
  logic load_request;

  // A DATA answer fills the response channel for four cycles, so a request presented sooner than three cycles after
  // the last one was taken only waits at the core and blocks closing beats behind it. Closing messages therefore go
  // first until the second cycle after a request's handshake, and requests go first from then on. While the core
  // answers with data, a request that may get DATA is also not followed by another before then, even with no close
  // waiting, because a close that arrives a cycle later would wait behind it. The choice is made from registers
  // alone, because snp_ready arrives late.
  //
  // A core that answers at the bound takes its next request exactly four cycles after the last one, so no close beat
  // is loaded for that cycle and no CLOSE_UPDATE starts in the cycle before it. A snoop that reaches the queue a
  // cycle late would otherwise lose the slot, and its core an answer for good. A close waits at most two cycles.
  logic       queued_available;
  logic       close_wins;
  logic       close_fits;
  logic [1:0] request_age;
  logic       request_due;
  logic       request_go;
  logic       data_request;
  logic       data_answered;

  assign queued_available = queued & credit_ok;
  assign request_due = (request_age != 2'd0) & ~(snp_valid & out_request);
  assign request_go = request_due | ~(data_request & data_answered);
  assign close_fits = (request_age != 2'd2) & ~((request_age == 2'd1) & head_update);
  assign close_wins = update_half | (close_available & close_fits & ~(request_due & queued_available));
  assign load_second = out_free & update_half;
  assign load_close = out_free & ~update_half & close_available & close_fits & ~(request_due & queued_available);
  assign load_request = out_free & ~close_wins & request_available & request_go;

  // The queue's fill is kept as a thermometer code (request_used[i] is set while more than i requests wait), so a
  // push or pop only shifts it. The tag pipeline's request arrives late, after the tag compare, and snp_ready late
  // from the core, and each bit only selects between its neighbours on them.
  logic                     request_slot_open;
  logic [REQUEST_DEPTH-1:0] used_up;
  logic [REQUEST_DEPTH-1:0] used_down;

  assign queued = request_used[0];
  assign request_slot_open = out_free & ~close_wins & credit_ok & request_go;
  assign request_pop = request_slot_open & queued;
  assign request_push = request_valid & (queued | ~request_slot_open);
  assign used_up = {request_used[REQUEST_DEPTH-2:0], 1'b1};
  assign used_down = {1'b0, request_used[REQUEST_DEPTH-1:1]};
  assign close_pop = load_second | (load_close & ~head_update);

  // Every free slot takes the tag pipeline's fields in every cycle, so a slot's load is enabled by a register
  // alone. A queued request keeps the first free slot, the read pointer turned on by the fill. The ring has one slot
  // more than the queue holds, so that slot is always free.
  logic [REQUEST_DEPTH:0] fill_exact;

  assign fill_exact = {1'b0, request_used} ^ {request_used, 1'b1};

  always_comb begin
    request_write_select = '0;
    for (int k = 0; k <= REQUEST_DEPTH; k++) begin
      for (int i = 0; i < REQUEST_SLOTS; i++) begin
        request_write_select[(i + k) % REQUEST_SLOTS] = request_write_select[(i + k) % REQUEST_SLOTS]
                                                      | (fill_exact[k] & request_read_select[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < REQUEST_SLOTS; i++) begin
      if (!request_slot_busy[i]) begin
        request_slot_type[i] <= request_type;
        request_slot_line[i] <= request_line;
        request_slot_entry[i] <= request_entry;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_read_select <= REQUEST_SLOTS'(1);
      request_slot_busy <= '0;
      request_used <= '0;
      update_half <= 1'b0;
      update_half_data <= 1'b0;
      request_age <= 2'd3;
      data_request <= 1'b0;
    end else begin
      if (request_pop) begin
        request_read_select <= {request_read_select[REQUEST_SLOTS-2:0], request_read_select[REQUEST_SLOTS-1]};
      end
      request_slot_busy <= (request_slot_busy & ~({REQUEST_SLOTS{request_pop}} & request_read_select))
                         | ({REQUEST_SLOTS{request_push}} & request_write_select);
      if (request_valid) begin
        request_used <= request_slot_open ? request_used : used_up;
      end else begin
        request_used <= request_slot_open ? used_down : request_used;
      end
      if (load_second) begin
        update_half <= 1'b0;
        update_half_data <= 1'b0;
      end else if (load_close & head_update) begin
        update_half <= 1'b1;
        update_half_data <= 1'b1;
      end
      if (out_taken & out_request) begin
        data_request <= (snp_type == SNP_READ) | (snp_type == SNP_HOLD_DATA);
        request_age <= 2'd0;
      end else if (request_age != 2'd3) begin
        request_age <= request_age + 2'd1;
      end
    end
  end

  // The output register runs on a clock gated by out_free. snp_ready arrives late in the cycle, and this way it
  // reaches one gate instead of the load enable of every bit.
  logic out_clk;

  clock_gate u_out_clock_gate (
    .clk         (clk),
    .enable      (out_free),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      snp_valid <= 1'b0;
      snp_type <= SNP_READ;
      snp_addr <= '0;
      snp_last <= 1'b0;
      out_request <= 1'b0;
      out_close <= 1'b0;
      out_entry <= '0;
      out_slot <= '0;
    end else begin
      snp_valid <= close_wins | (request_available & request_go);
      out_request <= ~close_wins & request_available & request_go;
      if (close_wins) begin
        snp_type <= close_type;
        snp_addr <= close_addr;
        snp_last <= update_half | ~head_update;
        out_close <= 1'b1;
        out_slot <= close_slot;
      end else begin
        snp_type <= next_type;
        snp_addr <= next_line;
        snp_last <= 1'b1;
        out_close <= 1'b0;
        out_entry <= next_entry;
      end
    end
  end

  // Update bytes travel only in CLOSE_UPDATE beats and are zero in every other message. The data multiplexer has a
  // copy of update_half of its own, so that its wide select does not load the channel's control.
  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      snp_data <= '0;
      snp_strb <= '0;
    end else begin
      if (update_half_data) begin
        snp_data <= close_data[255:128];
        snp_strb <= close_mask[31:16];
      end else if (close_wins & head_update) begin
        snp_data <= close_data[127:0];
        snp_strb <= close_mask[15:0];
      end else begin
        snp_data <= '0;
        snp_strb <= '0;
      end
    end
  end

  // The event unit sees a CLOSE_INVALIDATE on the channel from the output register alone, and combines it with
  // snp_ready itself, so that the late ready meets its cancel logic only at the last gate.
  logic close_taken;

  assign close_taken = out_taken & out_close & snp_last;
  assign close_invalidate = snp_valid & out_close & snp_last & (snp_type == SNP_CLOSE_INVALIDATE);
  assign close_line = snp_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_accept <= 1'b0;
      close_accept_slot <= '0;
    end else begin
      close_accept <= close_taken;
      close_accept_slot <= out_slot;
    end
  end

  // Answers awaited, in request order. The ring has one slot more than can be awaited, so the slot under the write
  // pointer is always free and takes the output register's entry in every cycle, without waiting for snp_ready.
  localparam int AWAITED_SLOTS = ANSWER_DEPTH + 1;

  logic [ENTRY_W-1:0]       awaited_entry [AWAITED_SLOTS];
  logic [AWAITED_SLOTS-1:0] awaited_read_select;
  logic [AWAITED_SLOTS-1:0] awaited_write_select;
  logic [3:0]               awaited_count;
  logic               awaited_push;
  logic               awaited_pop;
  logic [ENTRY_W-1:0] awaited_head;

  assign awaited_push = out_taken & out_request;
  always_comb begin
    awaited_head = '0;
    for (int i = 0; i < AWAITED_SLOTS; i++) begin
      awaited_head = awaited_head | ({ENTRY_W{awaited_read_select[i]}} & awaited_entry[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < AWAITED_SLOTS; i++) begin
      if (awaited_write_select[i]) begin
        awaited_entry[i] <= out_entry;
      end
    end
  end

  // response beats are registered at the port first
  logic        beat_last;
  logic        beat_line;
  logic        line_done;
  logic        small_done;

  // The end of a DATA answer is decoded as its last beat is registered, because it steers the forwarding bus's
  // wide multiplexer in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_resp <= RSP_MISS;
      beat_last <= 1'b0;
      beat_line_last <= 1'b0;
      data_answered <= 1'b0;
    end else begin
      beat_valid <= rsp_valid;
      beat_resp <= rsp_resp;
      beat_last <= rsp_last;
      beat_line_last <= rsp_valid & (rsp_resp == RSP_DATA) & rsp_last;
      if (rsp_valid & rsp_last) begin
        data_answered <= rsp_resp == RSP_DATA;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= rsp_data;
  end

  assign beat_line = beat_valid & (beat_resp == RSP_DATA);
  assign line_done = beat_line_last;
  assign small_done = beat_valid & beat_last & (beat_resp != RSP_DATA);
  assign awaited_pop = beat_valid & beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awaited_read_select <= AWAITED_SLOTS'(1);
      awaited_write_select <= AWAITED_SLOTS'(1);
      awaited_count <= '0;
      beat_index <= '0;
    end else begin
      // the protocol model showed that every answer finds its request waiting
      if (awaited_pop) begin
        assert (awaited_count != 4'd0)
          else $error("snoop answer with no request waiting");
      end
      if (awaited_push) begin
        awaited_write_select <= {awaited_write_select[AWAITED_SLOTS-2:0], awaited_write_select[AWAITED_SLOTS-1]};
      end
      if (awaited_pop) begin
        awaited_read_select <= {awaited_read_select[AWAITED_SLOTS-2:0], awaited_read_select[AWAITED_SLOTS-1]};
      end
      awaited_count <= awaited_count + {3'd0, awaited_push} - {3'd0, awaited_pop};
      if (line_done) begin
        beat_index <= '0;
      end else if (beat_line) begin
        beat_index <= beat_index + 2'd1;
      end
    end
  end

  // A line that loses the forwarding bus is held one cycle and then goes first. Only the last beat differs between
  // a held line and a new one. The partition's multiplexer for that beat has copies of the held flag of its own, so
  // that its select does not load the arbitration.
  logic [ENTRY_W-1:0] held_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_select <= '0;
    end else begin
      held <= line_urgent_next;
      held_select <= {4{line_urgent_next}};
    end
  end

  always_ff @(posedge clk) begin
    if (line_done) begin
      held_entry <= awaited_head;
    end
  end

  assign line_valid = held | line_done;
  assign line_urgent = held;
  assign line_urgent_next = line_done & ~line_grant;
  assign line_valid_next = line_urgent_next | (rsp_valid & (rsp_resp == RSP_DATA) & rsp_last);
  assign line_entry = held ? held_entry : awaited_head;

  // single-beat answers
  logic [ENTRY_W-1:0] small_slot [ANSWER_DEPTH];
  logic [2:0]         small_read_index;
  logic [2:0]         small_write_index;
  logic [3:0]         small_count;

  always_ff @(posedge clk) begin
    if (small_done) begin
      small_slot[small_write_index] <= awaited_head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      small_read_index <= '0;
      small_write_index <= '0;
      small_count <= '0;
    end else begin
      if (small_done) begin
        small_write_index <= small_write_index + 3'd1;
      end
      if (small_pop) begin
        small_read_index <= small_read_index + 3'd1;
      end
      small_count <= small_count + {3'd0, small_done} - {3'd0, small_pop};
    end
  end

  assign small_valid = small_count != 4'd0;
  assign small_entry = small_slot[small_read_index];

  // a place is returned one cycle after its answer is forwarded, which keeps the forwarding arbitration off the count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= small_pop | (line_valid & line_grant);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'(ANSWER_DEPTH);
    end else begin
      credits <= credits - 4'(awaited_push) + 4'(credit_return);
    end
  end

endmodule

// Exchange between the two snoop engines and the partition.
// A closing message on cl_* is written into one slot of a closing store shared by both cores, and the slot's number
// joins the order queue of every core that the message goes to, so a full queue of one core never holds back a
// message for the other. Once every targeted core has accepted the message, cl_done reports its entry and the slot
// is freed. The answers of both engines share the forwarding bus, with collected lines ahead of single-beat answers.
// The partition collects and registers the line itself, steered by the engine select made here.
module scu_link
  import fennel_pkg::*;
#(
  parameter int CLOSE_SLOTS = 4,
  parameter int CLOSE_W = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // closing messages
  input  logic                    cl_valid,
  output logic                    cl_ready,
  input  logic [ENTRY_W-1:0]      cl_entry,
  input  logic [1:0]              cl_cores,
  input  logic [2:0]              cl_type,
  input  logic [31:5]             cl_addr,
  input  logic [255:0]            cl_data,
  input  logic [31:0]             cl_mask,
  output logic                    cl_done_valid,
  output logic [ENTRY_W-1:0]      cl_done_entry,

  // oldest closing message of each core
  output logic [1:0]              close_valid,
  output logic [1:0][2:0]         close_type,
  output logic [1:0]              close_update,
  output logic [1:0][31:5]        close_addr,
  output logic [1:0][CLOSE_W-1:0] close_slot,
  output logic [1:0][255:0]       close_data,
  output logic [1:0][31:0]        close_mask,
  input  logic [1:0]              close_pop,
  input  logic [1:0]              close_accept,
  input  logic [1:0][CLOSE_W-1:0] close_accept_slot,

  // forwarding bus
  output logic                    fwd_valid,
  output logic [ENTRY_W-1:0]      fwd_entry,
  output logic                    fwd_core,
  output logic                    fwd_dirty,
  output logic [7:0]              line_select,
  input  logic [1:0]              small_valid,
  input  logic [1:0][ENTRY_W-1:0] small_entry,
  output logic [1:0]              small_pop,
  input  logic [1:0]              line_valid,
  input  logic [1:0]              line_urgent,
  input  logic [1:0]              line_valid_next,
  input  logic [1:0]              line_urgent_next,
  input  logic [1:0][ENTRY_W-1:0] line_entry,
  output logic [1:0]              line_grant
);

  // closing store
  logic                   accept;
  logic [CLOSE_W-1:0]     alloc_slot;
  logic [CLOSE_SLOTS-1:0] slot_valid;
  logic [CLOSE_SLOTS-1:0] slot_finished;
  logic [1:0]             slot_waiting [CLOSE_SLOTS];
  logic [2:0]         slot_type [CLOSE_SLOTS];
  logic [31:5]        slot_addr [CLOSE_SLOTS];
  logic [ENTRY_W-1:0] slot_entry [CLOSE_SLOTS];
  logic [255:0]       slot_data [CLOSE_SLOTS];
  logic [31:0]        slot_mask [CLOSE_SLOTS];

  assign accept = cl_valid & cl_ready;

  always_comb begin
    alloc_slot = '0;
    for (int k = CLOSE_SLOTS - 1; k >= 0; k--) begin
      if (!slot_valid[k]) begin
        alloc_slot = CLOSE_W'(k);
      end
    end
  end

  // each slot has its own clock, which runs only when a message is written into it
  for (genvar k = 0; k < CLOSE_SLOTS; k++) begin : g_slot
    logic               slot_clk;
    logic [2:0]         message_type;
    logic [31:5]        message_addr;
    logic [ENTRY_W-1:0] message_entry;
    logic [255:0]       message_data;
    logic [31:0]        message_mask;

    clock_gate u_slot_clock_gate (
      .clk         (clk),
      .enable      (accept & (alloc_slot == CLOSE_W'(k))),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      message_type <= cl_type;
      message_addr <= cl_addr;
      message_entry <= cl_entry;
      message_data <= cl_data;
      message_mask <= cl_mask;
    end

    assign slot_type[k] = message_type;
    assign slot_addr[k] = message_addr;
    assign slot_entry[k] = message_entry;
    assign slot_data[k] = message_data;
    assign slot_mask[k] = message_mask;
  end

  // order queue of each core
  for (genvar c = 0; c < CORES; c++) begin : g_order
    logic [CLOSE_W-1:0] order_slot [CLOSE_SLOTS];
    logic [CLOSE_W-1:0] read_index;
    logic [CLOSE_W-1:0] read_next;
    logic [CLOSE_W-1:0] write_index;
    logic [CLOSE_W:0]   count;
    logic               push;
    logic [CLOSE_W:0]   count_if_pop;
    logic [CLOSE_W:0]   count_if_none;
    logic               queued;
    logic [CLOSE_W-1:0] head_slot;
    logic [3:0][CLOSE_W-1:0] data_slot;
    logic [CLOSE_W-1:0] head_if_pop;
    logic [CLOSE_W-1:0] head_if_none;
    logic               head_update;
    logic               update_if_pop;
    logic               update_if_none;

    // The engine's pop comes late, after snp_ready, so it only selects. The head's slot number and whether the
    // queue holds anything are registers of their own, because they steer the store's wide read multiplexers, and
    // each quarter of the data has its own copy of the slot number.
    assign push = accept & cl_cores[c];
    assign read_next = (read_index == CLOSE_W'(CLOSE_SLOTS - 1)) ? '0 : read_index + CLOSE_W'(1);
    assign count_if_none = count + (CLOSE_W + 1)'(push);
    assign count_if_pop = count_if_none - (CLOSE_W + 1)'(1);
    assign head_if_pop = (count > (CLOSE_W + 1)'(1)) ? order_slot[read_next] : alloc_slot;
    assign head_if_none = queued ? head_slot : alloc_slot;
    assign update_if_pop = (count > (CLOSE_W + 1)'(1)) ? (slot_type[order_slot[read_next]] == SNP_CLOSE_UPDATE)
                                                       : (cl_type == SNP_CLOSE_UPDATE);
    assign update_if_none = queued ? head_update : (cl_type == SNP_CLOSE_UPDATE);

    always_ff @(posedge clk) begin
      if (push) begin
        order_slot[write_index] <= alloc_slot;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_index <= '0;
        write_index <= '0;
        count <= '0;
        queued <= 1'b0;
        head_slot <= '0;
        data_slot <= '0;
        head_update <= 1'b0;
      end else begin
        if (push) begin
          write_index <= (write_index == CLOSE_W'(CLOSE_SLOTS - 1)) ? '0 : write_index + CLOSE_W'(1);
        end
        if (close_pop[c]) begin
          read_index <= read_next;
          count <= count_if_pop;
          queued <= count_if_pop != '0;
          head_slot <= head_if_pop;
          data_slot <= {4{head_if_pop}};
          head_update <= update_if_pop;
        end else begin
          count <= count_if_none;
          queued <= count_if_none != '0;
          head_slot <= head_if_none;
          data_slot <= {4{head_if_none}};
          head_update <= update_if_none;
        end
      end
    end

    assign close_valid[c] = queued;
    assign close_slot[c] = head_slot;
    assign close_type[c] = slot_type[head_slot];
    assign close_update[c] = head_update;
    assign close_addr[c] = slot_addr[head_slot];
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      assign close_data[c][64 * q +: 64] = slot_data[data_slot[q]][64 * q +: 64];
      assign close_mask[c][8 * q +: 8] = slot_mask[data_slot[q]][8 * q +: 8];
    end
  end

  // A slot is finished once every targeted core has accepted its message, and stays allocated until cl_done has
  // reported its entry, one slot a cycle. Finished slots go before those finishing now.
  logic [1:0]             accepted_by [CLOSE_SLOTS];
  logic [CLOSE_SLOTS-1:0] finishing;
  logic [CLOSE_SLOTS-1:0] reported;
  logic [CLOSE_W-1:0]     report_slot;
  logic                   report_any;
  logic [CLOSE_SLOTS-1:0] slot_valid_next;

  always_comb begin
    for (int k = 0; k < CLOSE_SLOTS; k++) begin
      for (int c = 0; c < CORES; c++) begin
        accepted_by[k][c] = close_accept[c] & (close_accept_slot[c] == CLOSE_W'(k));
      end
      finishing[k] = slot_valid[k] & ~slot_finished[k] & |accepted_by[k]
                   & ((slot_waiting[k] & ~accepted_by[k]) == 2'b00);
    end
    report_slot = '0;
    report_any = 1'b0;
    for (int k = CLOSE_SLOTS - 1; k >= 0; k--) begin
      if (finishing[k]) begin
        report_slot = CLOSE_W'(k);
        report_any = 1'b1;
      end
    end
    for (int k = CLOSE_SLOTS - 1; k >= 0; k--) begin
      if (slot_finished[k]) begin
        report_slot = CLOSE_W'(k);
        report_any = 1'b1;
      end
    end
    reported = '0;
    if (report_any) begin
      reported[report_slot] = 1'b1;
    end
    slot_valid_next = slot_valid & ~reported;
    if (accept) begin
      slot_valid_next[alloc_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_ready <= 1'b0;
      slot_valid <= '0;
      slot_finished <= '0;
      cl_done_valid <= 1'b0;
      cl_done_entry <= '0;
    end else begin
      if (accept) begin
        assert (cl_cores != 2'b00)
          else $error("closing message for no core");
      end
      slot_valid <= slot_valid_next;
      slot_finished <= (slot_finished | finishing) & ~reported;
      cl_ready <= ~&slot_valid_next;
      cl_done_valid <= report_any;
      if (report_any) begin
        cl_done_entry <= slot_entry[report_slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLOSE_SLOTS; k++) begin
      if (accept & (alloc_slot == CLOSE_W'(k))) begin
        slot_waiting[k] <= cl_cores;
      end else begin
        slot_waiting[k] <= slot_waiting[k] & ~accepted_by[k];
      end
    end
  end

  // forwarding: a held line first, then new lines in turn, then single-beat answers in turn
  logic line_turn;
  logic small_turn;
  logic line_pick;
  logic small_pick;
  logic any_line;
  logic any_small;

  always_comb begin
    if (line_urgent[0] | line_urgent[1]) begin
      line_pick = line_urgent[1];
    end else if (line_valid[0] & line_valid[1]) begin
      line_pick = line_turn;
    end else begin
      line_pick = line_valid[1];
    end
    if (small_valid[0] & small_valid[1]) begin
      small_pick = small_turn;
    end else begin
      small_pick = small_valid[1];
    end
  end

  assign any_line = |line_valid;
  assign any_small = |small_valid;
  assign line_grant[0] = any_line & ~line_pick;
  assign line_grant[1] = any_line & line_pick;
  assign small_pop[0] = ~any_line & any_small & ~small_pick;
  assign small_pop[1] = ~any_line & any_small & small_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_turn <= 1'b0;
      small_turn <= 1'b0;
      fwd_valid <= 1'b0;
      fwd_entry <= '0;
      fwd_core <= 1'b0;
      fwd_dirty <= 1'b0;
    end else begin
      // only one engine can hold a line at a time, because a held line is always taken next
      if (line_urgent[0]) begin
        assert (!line_urgent[1])
          else $error("both engines hold a line");
      end
      fwd_valid <= any_line | any_small;
      if (any_line) begin
        line_turn <= ~line_pick;
        fwd_entry <= line_entry[line_pick];
        fwd_core <= line_pick;
        fwd_dirty <= 1'b1;
      end else if (any_small) begin
        small_turn <= ~small_pick;
        fwd_entry <= small_entry[small_pick];
        fwd_core <= small_pick;
        fwd_dirty <= 1'b0;
      end
    end
  end

  // The partition's line multiplexer takes its select from registers, one copy for each 32 bits. The select is
  // therefore worked out a cycle ahead from the engines' next line flags, and it always equals line_pick.
  logic       line_turn_next;
  logic       line_pick_next;

  assign line_turn_next = any_line ? ~line_pick : line_turn;

  always_comb begin
    if (line_urgent_next[0] | line_urgent_next[1]) begin
      line_pick_next = line_urgent_next[1];
    end else if (line_valid_next[0] & line_valid_next[1]) begin
      line_pick_next = line_turn_next;
    end else begin
      line_pick_next = line_valid_next[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_select <= '0;
    end else begin
      if (any_line) begin
        assert (line_select[0] == line_pick)
          else $error("forwarding select differs from the pick");
      end
      line_select <= {8{line_pick_next}};
    end
  end

endmodule

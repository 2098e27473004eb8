// Duplicate tags and the tag pipeline.
// Twelve single-port macros hold one way of one core each. The issue stage takes one operation a cycle, a DMA lookup
// or one core's tag write, with lk_req_ready alternating between lookups and events while both wait. A lookup reads
// all twelve macros, the read data is registered at the macros, and in the next cycle parity, tag compare and the
// pending check decide the lookup result and the snoop requests. After reset every set is written invalid before
// tags_ready rises.
module scu_tag
  import fennel_pkg::*;
#(
  parameter int REQUEST_DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  output logic                 tags_ready,

  // lookups from the partition
  input  logic                 lk_req_valid,
  output logic                 lk_req_ready,
  input  logic [ENTRY_W-1:0]   lk_req_entry,
  input  logic [31:5]          lk_req_addr,
  input  logic                 lk_req_write,
  input  logic                 lk_req_full,
  output logic                 lk_rsp_valid,
  output logic [ENTRY_W-1:0]   lk_rsp_entry,
  output logic [1:0]           lk_rsp_kind,
  output logic [1:0]           lk_rsp_cores,
  output logic                 lk_wake,

  // head events of both cores
  input  logic [1:0]           head_eligible,
  input  logic [1:0]           head_cancel,
  input  logic [1:0][2:0]      head_type,
  input  logic [1:0][31:5]     head_line,
  input  logic [1:0][2:0]      head_way,
  output logic [1:0]           head_issue,
  output logic [31:5]          lookup_line,
  input  logic [1:0]           lookup_pending,
  input  logic [1:0]           completion,

  // snoop requests to both engines
  output logic [1:0]           request_valid,
  output logic [1:0][2:0]      request_type,
  output logic [31:5]          request_line,
  output logic [ENTRY_W-1:0]   request_entry,
  input  logic [1:0][REQUEST_DEPTH-1:0] request_used,

  output logic                 parity_error,
  output logic [7:0]           parity_set,
  output logic [3:0]           parity_way
);

  localparam int MACROS = CORES * WAYS;
  localparam int RECENT = 5;

  // Every register here resets synchronously, because an asynchronous reset of the issue register could cut a
  // tag write short at the macro pins.

  // clear after reset
  logic       clearing;
  logic [7:0] clear_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_set <= '0;
      tags_ready <= 1'b0;
    end else begin
      if (clearing) begin
        clear_set <= clear_set + 8'd1;
      end
      if (clear_set == 8'hFF) begin
        clearing <= 1'b0;
      end
      tags_ready <= ~clearing;
    end
  end

  // issue stage
  logic [1:0] recent_hit;
  logic       lookup_take;
  logic [1:0] event_ready;
  logic       event_slot;
  logic       event_turn;
  logic       event_core;
  logic       event_take;
  logic       events_waiting;

  assign lookup_take = lk_req_ready & lk_req_valid;

  for (genvar c = 0; c < CORES; c++) begin : g_event_ready
    assign event_ready[c] = head_eligible[c] & ((head_type[c] == EVT_EVICT) | ~recent_hit[c]);
  end

  assign event_slot = ~lk_req_ready & ~clearing;
  assign event_core = event_ready[event_turn] ? event_turn : ~event_turn;
  assign event_take = event_slot & |event_ready;
  assign head_issue[0] = event_take & (event_core == 1'b0);
  assign head_issue[1] = event_take & (event_core == 1'b1);
  assign events_waiting = |event_ready;

  // Lookups accepted in the last five cycles are not yet in the busy answer as the event unit registers it, which
  // keeps two cycles of margin over what the protocol model needs. The match is found one cycle ahead, against the
  // lookup being accepted and the four before it; a head that waits for its busy answer has kept its line for three
  // cycles, so the match still holds for it.
  logic [RECENT-2:0] recent_valid;
  logic [26:0]       recent_line [RECENT-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_hit <= '0;
    end else begin
      for (int c = 0; c < CORES; c++) begin
        recent_hit[c] <= lookup_take & (lk_req_addr == head_line[c]);
        for (int i = 0; i < RECENT - 1; i++) begin
          if (recent_valid[i] & (recent_line[i] == head_line[c])) begin
            recent_hit[c] <= 1'b1;
          end
        end
      end
    end
  end

  // a lookup issues only where both engines can queue its request, counting those still in the pipeline
  logic       stage_2_valid;
  logic       stage_3_valid;
  logic       stage_4_valid;
  logic [3:0] in_flight;
  logic       room;

  assign in_flight = {3'd0, stage_2_valid} + {3'd0, stage_3_valid} + {3'd0, stage_4_valid}
                   + {3'd0, lk_req_ready} + 4'd1;
  logic [3:0] room_index;

  assign room_index = 4'(REQUEST_DEPTH) - in_flight;
  assign room = ~request_used[0][room_index[2:0]] & ~request_used[1][room_index[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_req_ready <= 1'b0;
      event_turn <= 1'b0;
      recent_valid <= '0;
    end else begin
      lk_req_ready <= ~clearing & room & (~events_waiting | ~lk_req_ready);
      if (event_take) begin
        event_turn <= ~event_core;
      end
      recent_valid <= {recent_valid[RECENT-3:0], lookup_take};
    end
  end

  always_ff @(posedge clk) begin
    recent_line[0] <= lk_req_addr;
    for (int i = 1; i < RECENT - 1; i++) begin
      recent_line[i] <= recent_line[i-1];
    end
  end

  // tag words written by core events
  logic [1:0][21:0] event_word;

  for (genvar c = 0; c < CORES; c++) begin : g_event_word
    logic [1:0] state;

    always_comb begin
      case (head_type[c])
        EVT_FILL_SHARED: state = TAG_SHARED;
        EVT_FILL_OWNED: state = TAG_OWNED;
        EVT_UPGRADE: state = TAG_OWNED;
        default: state = TAG_INVALID;
      endcase
    end

    assign event_word[c] = (state == TAG_INVALID) ? 22'd0 : {^{state, head_line[c][31:13]}, state, head_line[c][31:13]};
  end

  // issue register: every macro input comes from here
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_write;
  logic [MACROS-1:0] macro_read;
  logic [1:0][7:0]   column_address;
  logic [1:0][21:0]  column_data;
  logic [MACROS-1:0] event_select;

  always_comb begin
    event_select = '0;
    for (int c = 0; c < CORES; c++) begin
      for (int w = 0; w < WAYS; w++) begin
        event_select[c * WAYS + w] = head_issue[c] & ~head_cancel[c] & (head_way[c] == 3'(w));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write <= '0;
      macro_read <= '0;
      column_address <= '0;
      column_data <= '0;
    end else if (clearing) begin
      macro_enable <= '1;
      macro_write <= '1;
      macro_read <= '0;
      column_address <= {2{clear_set}};
      column_data <= '0;
    end else begin
      macro_enable <= lookup_take ? '1 : event_select;
      macro_write <= event_select;
      macro_read <= {MACROS{lookup_take}};
      for (int c = 0; c < CORES; c++) begin
        column_address[c] <= lk_req_ready ? lk_req_addr[12:5] : head_line[c][12:5];
        column_data[c] <= event_word[c];
      end
    end
  end

  // lookup stages 2 to 4
  logic [ENTRY_W-1:0] stage_2_entry;
  logic [31:5]        stage_2_line;
  logic               stage_2_write;
  logic               stage_2_full;
  logic [ENTRY_W-1:0] stage_3_entry;
  logic [31:5]        stage_3_line;
  logic               stage_3_write;
  logic               stage_3_full;
  logic               stage_3_pending;
  logic [ENTRY_W-1:0] stage_4_entry;
  logic [31:5]        stage_4_line;
  logic               stage_4_write;
  logic               stage_4_full;
  logic               stage_4_pending;
  logic [1:0][31:13]  stage_4_tag;
  logic               stage_4_read_go;
  logic               stage_4_write_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_2_valid <= 1'b0;
      stage_3_valid <= 1'b0;
      stage_4_valid <= 1'b0;
    end else begin
      stage_2_valid <= lookup_take;
      stage_3_valid <= stage_2_valid;
      stage_4_valid <= stage_3_valid;
    end
  end

  // the lookup fields reset too, so that an idle request channel shows no unknown type or line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_2_entry <= '0;
      stage_2_line <= '0;
      stage_2_write <= 1'b0;
      stage_2_full <= 1'b0;
      stage_3_entry <= '0;
      stage_3_line <= '0;
      stage_3_write <= 1'b0;
      stage_3_full <= 1'b0;
      stage_3_pending <= 1'b0;
      stage_4_entry <= '0;
      stage_4_line <= '0;
      stage_4_write <= 1'b0;
      stage_4_full <= 1'b0;
      stage_4_pending <= 1'b0;
      stage_4_tag <= '0;
      stage_4_read_go <= 1'b0;
      stage_4_write_go <= 1'b0;
    end else begin
      stage_4_read_go <= stage_3_valid & ~stage_3_pending & ~stage_3_write;
      stage_4_write_go <= stage_3_valid & ~stage_3_pending & stage_3_write;
      if (lk_req_ready) begin
        stage_2_entry <= lk_req_entry;
        stage_2_line <= lk_req_addr;
        stage_2_write <= lk_req_write;
        stage_2_full <= lk_req_full;
      end
      if (stage_2_valid) begin
        stage_3_entry <= stage_2_entry;
        stage_3_line <= stage_2_line;
        stage_3_write <= stage_2_write;
        stage_3_full <= stage_2_full;
        stage_3_pending <= |lookup_pending;
      end
      if (stage_3_valid) begin
        stage_4_entry <= stage_3_entry;
        stage_4_line <= stage_3_line;
        stage_4_write <= stage_3_write;
        stage_4_full <= stage_3_full;
        stage_4_pending <= stage_3_pending;
        stage_4_tag <= {2{stage_3_line[31:13]}};
      end
    end
  end

  assign lookup_line = stage_2_line;

  // macros, with their read data registered at the pins on a clock that runs only for lookups
  logic [31:0]       macro_data_out [MACROS];
  logic [21:0]       read_word [MACROS];
  logic              read_clk;

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (stage_3_valid),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  for (genvar m = 0; m < MACROS; m++) begin : g_way
    tag_sram u_sram (
      .clk          (clk),
      .enable       (macro_enable[m]),
      .write_enable (macro_write[m]),
      .read_enable  (macro_read[m]),
      .address      (column_address[m / WAYS]),
      .write_data   ({10'd0, column_data[m / WAYS]}),
      .read_data    (macro_data_out[m])
    );

    always_ff @(posedge read_clk) begin
      read_word[m] <= macro_data_out[m][21:0];
    end
  end

  // parity, compare and hit decision
  logic [MACROS-1:0] parity_bad;
  logic [MACROS-1:0] way_hit;
  logic [MACROS-1:0] way_owned;
  logic [1:0]        core_hit;
  logic [1:0]        core_owned;
  logic [1:0]        snoop_cores;
  logic [MACROS-1:0] way_request;

  // each core's six compares have a copy of the tag of their own, to halve the load on the stage register
  for (genvar m = 0; m < MACROS; m++) begin : g_compare
    logic match;

    // a word with bad parity counts as an owned hit, so its core is snooped and answers for itself
    assign parity_bad[m] = ^read_word[m];
    assign match = (read_word[m][20:19] != TAG_INVALID) & (read_word[m][18:0] == stage_4_tag[m / WAYS]);
    assign way_hit[m] = match | parity_bad[m];
    assign way_owned[m] = (match & read_word[m][20]) | parity_bad[m];

    // the request's conditions are folded into each way, so that the snoop request leaves the compare at once
    assign way_request[m] = (stage_4_write_go & way_hit[m]) | (stage_4_read_go & way_owned[m]);
  end

  for (genvar c = 0; c < CORES; c++) begin : g_core
    assign core_hit[c] = |way_hit[c * WAYS +: WAYS];
    assign core_owned[c] = |way_owned[c * WAYS +: WAYS];
    assign snoop_cores[c] = stage_4_write ? core_hit[c] : core_owned[c];
    assign request_valid[c] = |way_request[c * WAYS +: WAYS];
    assign request_type[c] = ~stage_4_write ? SNP_READ : ((core_owned[c] & ~stage_4_full) ? SNP_HOLD_DATA : SNP_HOLD);
  end

  assign request_line = stage_4_line;
  assign request_entry = stage_4_entry;

  // lookup result and parity log
  logic [3:0] first_bad;

  always_comb begin
    first_bad = '0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (parity_bad[m]) begin
        first_bad = 4'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_rsp_valid <= 1'b0;
      lk_rsp_kind <= LOOKUP_NONE;
      lk_rsp_cores <= '0;
      parity_error <= 1'b0;
      lk_wake <= 1'b0;
    end else begin
      lk_rsp_valid <= stage_4_valid;
      if (stage_4_valid & stage_4_pending) begin
        lk_rsp_kind <= LOOKUP_RETRY;
        lk_rsp_cores <= '0;
      end else if (stage_4_valid) begin
        lk_rsp_kind <= |snoop_cores ? LOOKUP_SNOOP : LOOKUP_NONE;
        lk_rsp_cores <= snoop_cores;
      end
      parity_error <= stage_4_valid & |parity_bad;
      lk_wake <= |completion;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_4_valid) begin
      lk_rsp_entry <= stage_4_entry;
      parity_set <= stage_4_line[12:5];
      parity_way <= first_bad;
    end
  end

endmodule

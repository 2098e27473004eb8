// Staging buffer: one 256-bit slot per ordering entry, spread over eight two-port macros, with a byte mask per slot.
// Port A of each macro writes W beats, memory read data and forwarded read lines, and reads an update line when port B
// is taken. Port B reads whole lines for the merge path and single words for the ports' R beats. Each macro pair (one
// 64-bit word of the line) has its own arbiter, so beats of different ports for different words go in the same cycle.
module dma_stage
  import fennel_pkg::*;
(
  input  logic                       clk_sys,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // new entries clear their mask
  input  logic                       alloc_valid,
  input  logic [ENTRY_W-1:0]         alloc_entry,

  // W beats of the four ports
  input  logic [3:0]                 wbeat_valid,
  output logic [3:0]                 wbeat_ready,
  input  logic [ENTRY_W-1:0]         wbeat_entry [4],
  input  logic [1:0]                 wbeat_word [4],
  input  logic [63:0]                wbeat_data [4],
  input  logic [7:0]                 wbeat_strb [4],

  // memory read beats, always taken
  input  logic                       memr_valid,
  input  logic [ENTRY_W-1:0]         memr_entry,
  input  logic                       memr_beat,
  input  logic [127:0]               memr_data,

  // forwarded read lines, written by halves
  input  logic [1:0]                 copy_valid,
  output logic [1:0]                 copy_ready,
  input  logic [ENTRY_W-1:0]         copy_entry,
  input  logic [255:0]               copy_data,

  // whole-line reads for the merge path, always taken
  input  logic                       fetch_valid,
  input  logic [ENTRY_W-1:0]         fetch_entry,
  output logic [255:0]               fetch_data,

  // update reads, on whichever port is free
  input  logic                       update_valid,
  output logic                       update_ready,
  input  logic [ENTRY_W-1:0]         update_entry,
  output logic                       update_back,
  output logic [255:0]               update_data,

  // R beat reads of the four ports
  input  logic [3:0]                 rbeat_valid,
  output logic [3:0]                 rbeat_ready,
  input  logic [ENTRY_W-1:0]         rbeat_entry [4],
  input  logic [1:0]                 rbeat_word [4],
  output logic [3:0]                 rbeat_back,
  output logic [63:0]                rbeat_data [4],

  // byte masks
  input  logic [ENTRY_W-1:0]         mask_entry,
  output logic [31:0]                mask,
  output logic [ORDER_ENTRIES-1:0]   full
);

  // port A: memory data first, then forwarded halves, then an update read, then W beats
  logic [3:0] memr_pair;
  logic [1:0] copy_take;
  logic       update_on_a;
  logic       update_on_b;
  logic [3:0] a_busy;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      memr_pair[p] = memr_valid && (memr_beat == p[1]);
    end
    for (int h = 0; h < 2; h++) begin
      copy_take[h] = copy_valid[h] && !(memr_valid && (memr_beat == h[0]));
    end
  end

  assign update_on_b = update_valid && !fetch_valid;
  assign update_on_a = update_valid && fetch_valid && !memr_valid && (copy_take == 2'b00);
  assign update_ready = update_on_a || update_on_b;
  assign copy_ready = copy_take;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      a_busy[p] = memr_pair[p] || copy_take[p / 2] || update_on_a;
    end
  end

  // W beat arbiters, one per word, round robin over the ports
  logic [1:0]         w_last [4];
  logic [3:0]         w_grant [4];
  logic [3:0]         w_any;
  logic [ENTRY_W-1:0] w_entry [4];
  logic [63:0]        w_data [4];
  logic [7:0]         w_strb [4];

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] grant;
    grant = '0;
    for (int step = 1; step <= 4; step++) begin
      if ((grant == 4'd0) && request[(last + 2'(step)) % 4]) begin
        grant[(last + 2'(step)) % 4] = 1'b1;
      end
    end
    return grant;
  endfunction

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [3:0] request;
      for (int i = 0; i < 4; i++) begin
        request[i] = wbeat_valid[i] && (wbeat_word[i] == 2'(p));
      end
      w_grant[p] = a_busy[p] ? 4'd0 : round_robin(request, w_last[p]);
      w_any[p] = (w_grant[p] != 4'd0);
      w_entry[p] = '0;
      w_data[p] = '0;
      w_strb[p] = '0;
      for (int i = 0; i < 4; i++) begin
        if (w_grant[p][i]) begin
          w_entry[p] = wbeat_entry[i];
          w_data[p] = wbeat_data[i];
          w_strb[p] = wbeat_strb[i];
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      wbeat_ready[i] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        wbeat_ready[i] = wbeat_ready[i] || w_grant[p][i];
      end
    end
  end

  // port B: merge fetch first, then an update read, then R beats
  logic [1:0]         r_last [4];
  logic [3:0]         r_grant [4];
  logic [3:0]         r_any;
  logic [ENTRY_W-1:0] r_entry [4];
  logic               b_busy;

  assign b_busy = fetch_valid || update_on_b;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [3:0] request;
      for (int i = 0; i < 4; i++) begin
        request[i] = rbeat_valid[i] && (rbeat_word[i] == 2'(p));
      end
      r_grant[p] = b_busy ? 4'd0 : round_robin(request, r_last[p]);
      r_any[p] = (r_grant[p] != 4'd0);
      r_entry[p] = '0;
      for (int i = 0; i < 4; i++) begin
        if (r_grant[p][i]) begin
          r_entry[p] = rbeat_entry[i];
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      rbeat_ready[i] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        rbeat_ready[i] = rbeat_ready[i] || r_grant[p][i];
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        w_last[p] <= 2'd3;
        r_last[p] <= 2'd3;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 4; i++) begin
          if (w_grant[p][i]) begin
            w_last[p] <= 2'(i);
          end
          if (r_grant[p][i]) begin
            r_last[p] <= 2'(i);
          end
        end
      end
    end
  end

  // macros
  logic [31:0] a_read [8];
  logic [31:0] b_read [8];

  for (genvar m = 0; m < 8; m++) begin : g_macro
    localparam int PAIR = m / 2;
    localparam int HALF = m / 4;

    logic        a_enable;
    logic        a_write;
    logic [7:0]  a_address;
    logic [31:0] a_data;
    logic [3:0]  a_bytes;
    logic        b_enable;
    logic [7:0]  b_address;

    always_comb begin
      a_enable = a_busy[PAIR] || w_any[PAIR];
      a_write = !update_on_a;
      if (memr_pair[PAIR]) begin
        a_address = 8'(memr_entry);
        a_data = memr_data[32 * (m % 4) +: 32];
        a_bytes = 4'hf;
      end else if (copy_take[HALF]) begin
        a_address = 8'(copy_entry);
        a_data = copy_data[32 * m +: 32];
        a_bytes = 4'hf;
      end else begin
        a_address = update_on_a ? 8'(update_entry) : 8'(w_entry[PAIR]);
        a_data = w_data[PAIR][32 * (m % 2) +: 32];
        a_bytes = w_strb[PAIR][4 * (m % 2) +: 4];
      end
      b_enable = b_busy || r_any[PAIR];
      if (fetch_valid) begin
        b_address = 8'(fetch_entry);
      end else if (update_on_b) begin
        b_address = 8'(update_entry);
      end else begin
        b_address = 8'(r_entry[PAIR]);
      end
    end

    stage_sram u_sram (
      .clk_sys   (clk_sys),
      .rst_n     (rst_n),
      .a_enable  (a_enable),
      .a_write   (a_write),
      .a_address (a_address),
      .a_data    (a_data),
      .a_bytes   (a_bytes),
      .a_read    (a_read[m]),
      .b_enable  (b_enable),
      .b_address (b_address),
      .b_read    (b_read[m])
    );
  end

  // where each read lands, three cycles after its grant
  logic [2:0] update_a_pipe;
  logic [2:0] update_b_pipe;
  logic [3:0] r_pipe_valid [3];
  logic [1:0] r_pipe_port [3][4];

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      update_a_pipe <= '0;
      update_b_pipe <= '0;
      for (int s = 0; s < 3; s++) begin
        r_pipe_valid[s] <= '0;
      end
    end else begin
      update_a_pipe <= {update_a_pipe[1:0], update_on_a};
      update_b_pipe <= {update_b_pipe[1:0], update_on_b};
      r_pipe_valid[0] <= r_any;
      r_pipe_valid[1] <= r_pipe_valid[0];
      r_pipe_valid[2] <= r_pipe_valid[1];
    end
  end

  always_ff @(posedge clk_sys) begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) begin
        if (r_grant[p][i]) begin
          r_pipe_port[0][p] <= 2'(i);
        end
      end
      r_pipe_port[1][p] <= r_pipe_port[0][p];
      r_pipe_port[2][p] <= r_pipe_port[1][p];
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      fetch_data[32 * m +: 32] = b_read[m];
      update_data[32 * m +: 32] = update_a_pipe[2] ? a_read[m] : b_read[m];
    end
    update_back = update_a_pipe[2] || update_b_pipe[2];
    for (int i = 0; i < 4; i++) begin
      rbeat_back[i] = 1'b0;
      rbeat_data[i] = '0;
      for (int p = 0; p < 4; p++) begin
        if (r_pipe_valid[2][p] && (r_pipe_port[2][p] == 2'(i))) begin
          rbeat_back[i] = 1'b1;
          rbeat_data[i] = {b_read[2 * p + 1], b_read[2 * p]};
        end
      end
    end
  end

  // Byte masks. Each word of a mask has its own clock gate and a fresh bit, which allocation sets and the word's
  // first beat clears. A fresh word reads as zero, so a beat needs only one gate a bit to merge its strobes, and
  // allocation writes nothing else.
  logic [31:0] written [ORDER_ENTRIES];
  logic [3:0]  fresh [ORDER_ENTRIES];

  for (genvar e = 0; e < ORDER_ENTRIES; e++) begin : g_mask
    logic clear;

    assign clear = alloc_valid && (alloc_entry == ENTRY_W'(e));

    for (genvar p = 0; p < 4; p++) begin : g_word
      logic hit;
      logic word_clk;
      logic fresh_q;
      logic [7:0] written_q;

      assign hit = w_any[p] && (w_entry[p] == ENTRY_W'(e));

      clock_gate u_gate (
        .clk         (clk_sys),
        .enable      (clear || hit),
        .test_enable (test_mode),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        fresh_q <= clear;
        written_q <= w_strb[p] | (written_q & {8{!fresh_q}});
      end

      assign written[e][8 * p +: 8] = written_q;
      assign fresh[e][p] = fresh_q;
    end

    assign full[e] = (written[e] == '1) && (fresh[e] == 4'd0);
  end

  logic [31:0] written_at [2**ENTRY_W];
  logic [3:0]  fresh_at [2**ENTRY_W];
  logic [3:0]  read_fresh;

  always_comb begin
    for (int e = 0; e < 2**ENTRY_W; e++) begin
      written_at[e] = (e < ORDER_ENTRIES) ? written[e % ORDER_ENTRIES] : '0;
      fresh_at[e] = (e < ORDER_ENTRIES) ? fresh[e % ORDER_ENTRIES] : '0;
    end
    read_fresh = fresh_at[mask_entry];
    for (int p = 0; p < 4; p++) begin
      mask[8 * p +: 8] = read_fresh[p] ? 8'd0 : written_at[mask_entry][8 * p +: 8];
    end
  end

endmodule

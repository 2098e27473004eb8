// Exchange between the two snoop engines and the partition.
// A closing message on cl_* is written into both engines' closing queues at once and each targeted engine keeps it.
// cl_done reports the entry once every targeted core has accepted the message; messages sent to both cores are in
// the same order in both queues, so a signed count of such acceptances tells which engine finishes each one. The
// answers of both engines share the forwarding register, with collected lines ahead of single-beat answers.
module scu_link
  import fennel_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // closing messages
  input  logic                    cl_valid,
  output logic                    cl_ready,
  input  logic [1:0]              cl_cores,
  output logic                    cl_done_valid,
  output logic [ENTRY_W-1:0]      cl_done_entry,
  output logic                    close_load,
  output logic [1:0]              close_push,
  input  logic [1:0][1:0]         close_free,
  input  logic [1:0]              close_accept,
  input  logic [1:0][ENTRY_W-1:0] close_accept_entry,
  input  logic [1:0]              close_accept_shared,

  // forwarding bus
  output logic                    fwd_valid,
  output logic [ENTRY_W-1:0]      fwd_entry,
  output logic                    fwd_core,
  output logic                    fwd_dirty,
  output logic [255:0]            fwd_data,
  input  logic [1:0]              small_valid,
  input  logic [1:0][ENTRY_W-1:0] small_entry,
  output logic [1:0]              small_pop,
  input  logic [1:0]              line_valid,
  input  logic [1:0]              line_urgent,
  input  logic [1:0][ENTRY_W-1:0] line_entry,
  input  logic [1:0][255:0]       line_data,
  output logic [1:0]              line_grant
);

  localparam int DONE_DEPTH = 4;

  // closing messages in
  logic       accept;
  logic [2:0] outstanding;
  logic [2:0] outstanding_next;
  logic       done_pop;

  assign accept = cl_valid & cl_ready;
  assign close_load = accept;
  assign close_push = accept ? cl_cores : 2'b00;
  assign outstanding_next = outstanding + {2'd0, accept} - {2'd0, done_pop};

  // both queues must keep a free slot, since a message is written into both of them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_ready <= 1'b0;
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
      cl_ready <= (outstanding_next < 3'(DONE_DEPTH))
                & ((close_free[0] - {1'b0, close_push[0]}) != 2'd0)
                & ((close_free[1] - {1'b0, close_push[1]}) != 2'd0);
    end
  end

  // which acceptance completes a message
  logic signed [2:0] shared_lead;
  logic [1:0]        finished;

  always_comb begin
    finished[0] = close_accept[0] & (~close_accept_shared[0] | (shared_lead < 0)
                | (close_accept[1] & close_accept_shared[1] & (shared_lead == 0)));
    finished[1] = close_accept[1] & (~close_accept_shared[1] | (shared_lead > 0));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shared_lead <= '0;
    end else begin
      shared_lead <= shared_lead + 3'(close_accept[0] & close_accept_shared[0])
                                 - 3'(close_accept[1] & close_accept_shared[1]);
    end
  end

  // completed entries wait here for cl_done, which has room for every message accepted on cl_*
  logic [ENTRY_W-1:0] done_slot [DONE_DEPTH];
  logic [1:0]         done_read_index;
  logic [1:0]         done_write_index;
  logic [2:0]         done_count;
  logic [1:0]         done_write_second;

  assign done_pop = done_count != 3'd0;
  assign done_write_second = done_write_index + 2'd1;

  always_ff @(posedge clk) begin
    if (finished[0]) begin
      done_slot[done_write_index] <= close_accept_entry[0];
    end
    if (finished[1]) begin
      done_slot[finished[0] ? done_write_second : done_write_index] <= close_accept_entry[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_read_index <= '0;
      done_write_index <= '0;
      done_count <= '0;
      cl_done_valid <= 1'b0;
      cl_done_entry <= '0;
    end else begin
      done_write_index <= done_write_index + {1'b0, finished[0]} + {1'b0, finished[1]};
      done_count <= done_count + {2'd0, finished[0]} + {2'd0, finished[1]} - {2'd0, done_pop};
      cl_done_valid <= done_pop;
      if (done_pop) begin
        done_read_index <= done_read_index + 2'd1;
        cl_done_entry <= done_slot[done_read_index];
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

  // the line register is clocked only when a line is forwarded
  logic data_clk;

  clock_gate u_data_clock_gate (
    .clk         (clk),
    .enable      (any_line),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    fwd_data <= line_data[line_pick];
  end

endmodule

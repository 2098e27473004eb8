// The forwarded-line select of dma_merge names one of its MERGE_LINES registers whenever its line is used, as
// long as the table hands a register only to an entry that holds none
module merge_select
  import fennel_pkg::*;
(
  input  logic clk_sys,
  input  logic rst_n,
  input  logic test_mode,
  input  logic fwd_valid,
  input  logic [ENTRY_W-1:0] fwd_entry,
  input  logic fwd_core,
  input  logic fwd_dirty,
  input  logic [1:0] fwd_beat_valid,
  input  logic [3:0] fwd_beat_resp,
  input  logic [127:0] fwd_beat_data,
  input  logic [3:0] fwd_beat_index,
  input  logic [1:0] fwd_beat_last,
  input  logic [1:0] fwd_held,
  input  logic [7:0] fwd_held_select,
  input  logic [7:0] fwd_line_select,
  input  logic take_valid,
  input  logic [ENTRY_W-1:0] take_entry,
  input  logic take_write,
  input  logic [1:0] take_port,
  input  logic [1:0] drop_valid,
  input  logic [2*ENTRY_W-1:0] drop_entry_packed,
  input  logic job_valid,
  input  logic job_copy,
  input  logic [ENTRY_W-1:0] job_entry,
  input  logic [255:0] fetch_data,
  input  logic [1:0] copy_ready,
  input  logic close_valid,
  input  logic [ENTRY_W-1:0] close_entry,
  input  logic [2:0] close_type,
  input  logic [1:0] close_cores,
  input  logic [31:5] close_line,
  input  logic update_ready,
  input  logic update_back,
  input  logic [255:0] update_data,
  input  logic [31:0] mask,
  input  logic cl_ready
);

  logic answer_valid;
  logic [ENTRY_W-1:0] answer_entry;
  logic answer_core;
  logic answer_dirty;
  logic room_read;
  logic [3:0] room_write;
  logic copy_room;
  logic fetch_valid;
  logic [ENTRY_W-1:0] fetch_entry;
  logic line_valid;
  logic [255:0] line_data;
  logic [31:0] line_strb;
  logic [1:0] copy_valid;
  logic [ENTRY_W-1:0] copy_entry;
  logic [255:0] copy_data;
  logic copy_done_valid;
  logic [ENTRY_W-1:0] copy_done_entry;
  logic close_ready;
  logic update_valid;
  logic [ENTRY_W-1:0] update_entry;
  logic [ENTRY_W-1:0] mask_entry;
  logic cl_valid;
  logic [ENTRY_W-1:0] cl_entry;
  logic [1:0] cl_cores;
  logic [2:0] cl_type;
  logic [31:5] cl_addr;
  logic [255:0] cl_data;
  logic [31:0] cl_mask;
  logic idle;

  logic [ENTRY_W-1:0] drop_entry [2];

  assign drop_entry[0] = drop_entry_packed[ENTRY_W-1:0];
  assign drop_entry[1] = drop_entry_packed[2*ENTRY_W-1:ENTRY_W];

  dma_merge u_merge (.*);

  logic started;
  logic [1:0] age;

  initial started = 1'b0;
  initial age = '0;

  always_ff @(posedge clk_sys) begin
    started <= 1'b1;
    if (!rst_n) begin
      age <= '0;
    end else if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  // the table's side: a register goes only to an entry that neither holds one nor is being named in one
  logic holder;

  always_comb begin
    holder = u_merge.named_valid && (u_merge.named_entry == take_entry);
    for (int i = 0; i < MERGE_LINES; i++) begin
      holder = holder || (u_merge.used[i] && u_merge.named[i] && (u_merge.owner[i] == take_entry));
    end
  end

  always_comb begin
    if (!started) assume (!rst_n);
`ifndef ANY_TAKE
    if (take_valid) assume (!holder);
`endif
    if (started && (age == 2'd3) && (u_merge.j3_valid || (u_merge.copy_left != 2'b00)))
      assert (u_merge.select_index < 5'(MERGE_LINES));
  end

endmodule

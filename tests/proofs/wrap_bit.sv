// A read slot's wrap field keeps bit 0 set for every burst that AXI allows
module wrap_bit (
  input logic        clk_sys,
  input logic        rst_n,
  input logic        stop,
  input logic        avalid,
  input logic [3:0]  aid,
  input logic [31:0] aaddr,
  input logic [7:0]  alen,
  input logic [1:0]  asize,
  input logic [1:0]  aburst,
  input logic        room,
  input logic        op_ready
);

  logic        aready;
  logic        op_valid;
  logic [31:5] op_line;
  logic [3:0]  op_id;
  logic [4:0]  op_offset;
  logic [4:0]  op_count;
  logic [1:0]  op_size;
  logic [4:0]  op_wrap;
  logic        op_last;
  logic [4:0]  op_tail;
  logic        idle;

  dma_split u_split (.*);

  // address channel held until taken, as AXI requires
  logic        waiting;
  logic [47:0] payload;
  logic [47:0] payload_q;
  logic        started;

  assign payload = {aid, aaddr, alen, asize, aburst};

  initial started = 1'b0;

  always_ff @(posedge clk_sys) begin
    waiting <= avalid && !aready;
    payload_q <= payload;
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (started && waiting) assume (avalid && (payload == payload_q));

    // WRAP bursts are 2, 4, 8 or 16 beats long
`ifndef ANY_WRAP_LENGTH
    if (avalid && (aburst == 2'b10)) assume ((alen == 8'd1) || (alen == 8'd3) || (alen == 8'd7) || (alen == 8'd15));
`endif

    if (started && rst_n && op_valid) assert (op_wrap[0]);
  end

endmodule

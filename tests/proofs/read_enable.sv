// A staging macro's port A read data is the same, wherever the merge path uses it, when its read enable is also
// high on write and idle cycles
module read_enable (
  input logic        clk_sys,
  input logic        rst_n,
  input logic        a_enable,
  input logic        a_write,
  input logic [7:0]  a_address,
  input logic [31:0] a_data,
  input logic [3:0]  a_bytes,
  input logic        b_enable,
  input logic [7:0]  b_address
);

  logic [31:0] a_read;
  logic [31:0] b_read;
  logic [31:0] a_read_always;
  logic [31:0] b_read_always;

  stage_sram u_rtl (.*);

  stage_sram_read_always u_always (
    .clk_sys   (clk_sys),
    .rst_n     (rst_n),
    .a_enable  (a_enable),
    .a_write   (a_write),
    .a_address (a_address),
    .a_data    (a_data),
    .a_bytes   (a_bytes),
    .a_read    (a_read_always),
    .b_enable  (b_enable),
    .b_address (b_address),
    .b_read    (b_read_always)
  );

  // dma_stage takes a port's read data three cycles after it asked for a read there, and nowhere else. The
  // spoiled run takes port A's a cycle later, when a write may have followed the read.
  logic [3:0] a_asked;
  logic [2:0] b_asked;
  logic       started;

  initial started = 1'b0;

  always_ff @(posedge clk_sys) begin
    started <= 1'b1;
    if (!rst_n) begin
      a_asked <= '0;
      b_asked <= '0;
    end else begin
      a_asked <= {a_asked[2:0], a_enable && !a_write};
      b_asked <= {b_asked[1:0], b_enable};
    end
  end

  always_comb begin
    if (!started) assume (!rst_n);
`ifdef LATE_USE
    if (started && a_asked[3] && !a_asked[2]) assert (a_read == a_read_always);
`else
    if (started && a_asked[2]) assert (a_read == a_read_always);
`endif
    if (started && b_asked[2]) assert (b_read == b_read_always);
  end

endmodule

// Port A of the two-port macro as the kit's model behaves: a read loads the output register with the word, a write
// with the read enable high loads it with the word as written, and anything else keeps it. The stored words are
// stood in for by a fixed pattern of the address, which both copies share.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] a_word;
  logic [31:0] b_word;

  initial A_DOUT = '0;
  initial B_DOUT = '0;

  assign a_word = {4{A_ADDR}} ^ 32'h5a3c_96e1;
  assign b_word = {4{B_ADDR}} ^ 32'h5a3c_96e1;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN) begin
        A_DOUT <= (a_word & ~A_BM) | (A_DIN & A_BM);
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= a_word;
    end
  end

  always_ff @(posedge B_CLK) begin
    if (B_MEN && B_REN) begin
      B_DOUT <= b_word;
    end
  end

endmodule

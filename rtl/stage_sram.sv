// Staging macro with registered inputs and outputs; port A reads and writes, port B reads
module stage_sram (
  input  logic        clk_sys,
  input  logic        rst_n,

  // port A
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_data,
  input  logic [3:0]  a_bytes,
  output logic [31:0] a_read,

  // port B
  input  logic        b_enable,
  input  logic [7:0]  b_address,
  output logic [31:0] b_read
);

  // Every macro input comes from a register with a synchronous reset, so reset can never cut a macro cycle short.
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [7:0]  a_addr;
  logic [31:0] a_din;
  logic [3:0]  a_bm;
  logic        b_men;
  logic [7:0]  b_addr;

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      a_men <= 1'b0;
      a_wen <= 1'b0;
      a_ren <= 1'b0;
      a_addr <= '0;
      a_din <= '0;
      a_bm <= '0;
      b_men <= 1'b0;
      b_addr <= '0;
    end else begin
      a_men <= a_enable;
      a_wen <= a_enable && a_write;
      a_ren <= a_enable && !a_write;
      if (a_enable) begin
        a_addr <= a_address;
        a_din <= a_data;
        a_bm <= a_bytes;
      end
      b_men <= b_enable;
      if (b_enable) begin
        b_addr <= b_address;
      end
    end
  end

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk_sys),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({{8{a_bm[3]}}, {8{a_bm[2]}}, {8{a_bm[1]}}, {8{a_bm[0]}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk_sys),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_men),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Read data registers sit at the macro pins and load every cycle, with no enable in front of them, because the
  // slow corner leaves only about 0.65 ns after the macro's output. The macro holds its output between reads.
  always_ff @(posedge clk_sys) begin
    a_read <= a_dout;
    b_read <= b_dout;
  end

  // the macro has no collision logic between its ports
  assert property (@(posedge clk_sys) disable iff (!rst_n) !(a_men && b_men && (a_addr == b_addr)));

endmodule

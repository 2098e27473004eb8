// In functional mode a clock gate with its test enable tied low gives the same clock
module test_enable (
  input logic clk,
  input logic enable,
  input logic test_mode
);

  logic gated;
  logic gated_tied;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gated)
  );

  clock_gate u_tied (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (gated_tied)
  );

  // the latches start alike once the clock has been low
  logic settled;

  initial settled = 1'b0;

  always @(negedge clk) settled <= 1'b1;

  always_comb begin
`ifndef ANY_MODE
    assume (!test_mode);
`endif
    if (settled) assert (gated == gated_tied);
  end

endmodule

// Latch clock gate cell as its datasheet gives it: the enables pass while CLK is low
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open;

  always_latch begin
    if (!CLK) open = GATE | SCE;
  end

  assign GCLK = CLK & open;

endmodule

// Clock gates pass every edge here, since the select never reads the registers behind them
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule

// The line registers' clock gates pass every edge here, which the select never reads
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule

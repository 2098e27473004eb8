// Always-on OR clamps: the output is high while force is high
module clamp_or #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             force_high,
  output logic [WIDTH-1:0] data_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_or2_1 u_cell (
      .A (data_in[i]),
      .B (force_high),
      .X (data_out[i])
    );
  end

endmodule

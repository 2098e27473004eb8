// First request at or after a start position, wrapping round to the lowest one
module dma_pick_after #(
  parameter int N = 104,
  parameter int W = 7
) (
  input  logic [N-1:0] request,
  input  logic [W-1:0] start,
  output logic [N-1:0] grant,
  output logic [W-1:0] index,
  output logic         any
);

  logic [N-1:0] upper;
  logic [N-1:0] upper_grant;
  logic [N-1:0] lower_grant;
  logic [W-1:0] upper_index;
  logic         upper_any;
  logic [W-1:0] lower_index;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      upper[i] = request[i] && (W'(i) >= start);
    end
  end

  dma_pick #(.N(N), .W(W)) u_upper (
    .request (upper),
    .grant   (upper_grant),
    .index   (upper_index),
    .any     (upper_any)
  );

  dma_pick #(.N(N), .W(W)) u_lower (
    .request (request),
    .grant   (lower_grant),
    .index   (lower_index),
    .any     (any)
  );

  assign index = upper_any ? upper_index : lower_index;
  assign grant = upper_any ? upper_grant : lower_grant;

endmodule

// Lowest set request as a one-hot grant and an index, built as a tree of eight-wide groups
module dma_pick #(
  parameter int N = 112,
  parameter int W = 7
) (
  input  logic [N-1:0] request,
  output logic [N-1:0] grant,
  output logic [W-1:0] index,
  output logic         any
);

  localparam int GROUPS = (N + 7) / 8;

  logic [8*GROUPS-1:0] padded;
  logic [GROUPS-1:0]   group_any;
  logic [GROUPS-1:0]   group_first;
  logic [7:0]          group_grant [GROUPS];
  logic [2:0]          group_index [GROUPS];

  assign padded = {{(8 * GROUPS - N){1'b0}}, request};

  // first request inside each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[8 * g +: 8];
      group_grant[g] = '0;
      group_index[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (padded[8 * g + b]) begin
          group_grant[g] = '0;
          group_grant[g][b] = 1'b1;
          group_index[g] = 3'(b);
        end
      end
    end
  end

  // first group with a request
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_any[g] && !seen;
      seen = seen || group_any[g];
    end
  end

  logic [8*GROUPS-1:0] wide_grant;

  always_comb begin
    index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      wide_grant[8 * g +: 8] = group_first[g] ? group_grant[g] : 8'd0;
      index = index | (group_first[g] ? (W'(8 * g) | W'(group_index[g])) : W'(0));
    end
  end

  assign grant = wide_grant[N-1:0];
  assign any = |group_any;

endmodule

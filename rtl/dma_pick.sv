// First request of a vector: the LOW lowest positions in fixed order, then the rest from a start position round.
// The search runs on groups of eight, first for the group and then inside it. LOW must be a multiple of eight.
// The mark of the first request comes out beside its index, for a caller that needs one bit of the picked entry.
module dma_pick #(
  parameter int N = 112,
  parameter int W = 7,
  parameter int LOW = 0
) (
  input  logic [N-1:0] request,
  input  logic [N-1:0] mark,
  input  logic [W-1:0] start,
  output logic [N-1:0] grant,
  output logic [W-1:0] index,
  output logic         any,
  output logic         marked
);

  localparam int GROUPS = (N + 7) / 8;
  localparam int FIXED = LOW / 8;
  localparam int GW = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  logic [8*GROUPS-1:0] padded;
  logic [8*GROUPS-1:0] padded_mark;
  logic [GROUPS-1:0]   group_any;
  logic [GROUPS-1:0]   group_fixed;
  logic [GROUPS-1:0]   group_lower;
  logic [GROUPS-1:0]   group_upper;
  logic [7:0]          from_start;
  logic [GW-1:0]       start_group;

  // groups with a request, and those at or after the start
  assign start_group = GW'(start >> 3);

  always_comb begin
    padded = '0;
    padded[N-1:0] = request;
    padded_mark = '0;
    padded_mark[N-1:0] = mark;
    for (int b = 0; b < 8; b++) begin
      from_start[b] = (3'(b) >= start[2:0]);
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = (padded[8 * g +: 8] != 8'd0);
      group_fixed[g] = group_any[g] && (g < FIXED);
      group_lower[g] = group_any[g] && (g >= FIXED);
      if (GW'(g) == start_group) begin
        group_upper[g] = group_lower[g] && ((padded[8 * g +: 8] & from_start) != 8'd0);
      end else begin
        group_upper[g] = group_lower[g] && (GW'(g) > start_group);
      end
    end
  end

  // first group of the class that goes first
  logic [GROUPS-1:0] group_request;
  logic [GROUPS-1:0] group_grant;
  logic [GW-1:0]     group_index;
  logic              masked;

  always_comb begin
    if (group_fixed != '0) begin
      group_request = group_fixed;
      masked = 1'b0;
    end else if (group_upper != '0) begin
      group_request = group_upper;
      masked = 1'b1;
    end else begin
      group_request = group_lower;
      masked = 1'b0;
    end
    group_grant = '0;
    group_index = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_request[g]) begin
        group_grant = '0;
        group_grant[g] = 1'b1;
        group_index = GW'(g);
      end
    end
  end

  // first request inside that group; only the start group is cut at the start position
  logic [7:0] bits;
  logic [7:0] marks;
  logic [7:0] bit_grant;
  logic [2:0] bit_index;

  always_comb begin
    bits = '0;
    marks = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_grant[g]) begin
        bits = bits | (padded[8 * g +: 8] & ((masked && (GW'(g) == start_group)) ? from_start : 8'hff));
        marks = marks | padded_mark[8 * g +: 8];
      end
    end
    bit_grant = '0;
    bit_index = '0;
    for (int b = 7; b >= 0; b--) begin
      if (bits[b]) begin
        bit_grant = '0;
        bit_grant[b] = 1'b1;
        bit_index = 3'(b);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      grant[i] = group_grant[i / 8] && bit_grant[i % 8];
    end
  end

  assign index = W'({group_index, bit_index});
  assign any = (group_any != '0);
  assign marked = ((bit_grant & marks) != 8'd0);

endmodule

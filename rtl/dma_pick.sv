// First request of a vector: the LOW lowest positions in fixed order, then the rest from a start position round.
// Each search is a tree of eight-wide groups.
module dma_pick #(
  parameter int N = 112,
  parameter int W = 7,
  parameter int LOW = 0
) (
  input  logic [N-1:0] request,
  input  logic [W-1:0] start,
  output logic [N-1:0] grant,
  output logic [W-1:0] index,
  output logic         any
);

  localparam int GROUPS = (N + 7) / 8;

  typedef struct packed {
    logic [N-1:0] grant;
    logic [W-1:0] index;
    logic         any;
  } pick_t;

  function automatic pick_t first(input logic [N-1:0] vector);
    logic [8*GROUPS-1:0] padded;
    logic                seen;
    pick_t               result;
    padded = '0;
    padded[N-1:0] = vector;
    seen = 1'b0;
    result = '0;
    for (int g = 0; g < GROUPS; g++) begin
      logic [7:0] group_grant;
      logic [2:0] group_index;
      group_grant = '0;
      group_index = '0;
      for (int b = 7; b >= 0; b--) begin
        if (padded[8 * g + b]) begin
          group_grant = '0;
          group_grant[b] = 1'b1;
          group_index = 3'(b);
        end
      end
      if (!seen) begin
        for (int b = 0; b < 8; b++) begin
          if (8 * g + b < N) begin
            result.grant[(8 * g + b) % N] = group_grant[b];
          end
        end
        result.index = result.index | ((padded[8 * g +: 8] != 8'd0) ? (W'(8 * g) | W'(group_index)) : W'(0));
      end
      seen = seen || (padded[8 * g +: 8] != 8'd0);
    end
    result.any = seen;
    return result;
  endfunction

  logic [N-1:0] fixed;
  logic [N-1:0] upper;
  logic [N-1:0] lower;
  pick_t        fixed_pick;
  pick_t        upper_pick;
  pick_t        lower_pick;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      fixed[i] = request[i] && (i < LOW);
      lower[i] = request[i] && (i >= LOW);
      upper[i] = lower[i] && (W'(i) >= start);
    end
    fixed_pick = first(fixed);
    upper_pick = first(upper);
    lower_pick = first(lower);
  end

  always_comb begin
    if (fixed_pick.any) begin
      grant = fixed_pick.grant;
      index = fixed_pick.index;
    end else if (upper_pick.any) begin
      grant = upper_pick.grant;
      index = upper_pick.index;
    end else begin
      grant = lower_pick.grant;
      index = lower_pick.index;
    end
    any = fixed_pick.any || lower_pick.any;
  end

endmodule

// Burst to line operation splitter, one operation a cycle
module dma_split (
  input  logic        clk_sys,
  input  logic        rst_n,
  input  logic        stop,

  // address channel
  input  logic        avalid,
  output logic        aready,
  input  logic [3:0]  aid,
  input  logic [31:0] aaddr,
  input  logic [7:0]  alen,
  input  logic [1:0]  asize,
  input  logic [1:0]  aburst,

  // line operation
  input  logic        room,
  output logic        op_valid,
  input  logic        op_ready,
  output logic [31:5] op_line,
  output logic [3:0]  op_id,
  output logic [4:0]  op_offset,
  output logic [4:0]  op_count,
  output logic [1:0]  op_size,
  output logic [4:0]  op_wrap,
  output logic        op_last,
  output logic [4:0]  op_tail,

  output logic        idle
);

  logic        busy;
  logic        offered;
  logic [3:0]  id;
  logic [31:0] addr;
  logic [8:0]  left_less;
  logic [1:0]  size;
  logic [1:0]  burst;
  logic [6:0]  container;
  logic        take;
  logic        step;

  // container mask of a WRAP burst: (beats * bytes) - 1, at most 127
  logic [6:0] wrap_bytes;
  always_comb begin
    case (asize)
      2'd0:    wrap_bytes = {3'b000, alen[3:0]};
      2'd1:    wrap_bytes = {2'b00, alen[3:0], 1'b1};
      2'd2:    wrap_bytes = {1'b0, alen[3:0], 2'b11};
      default: wrap_bytes = {alen[3:0], 3'b111};
    endcase
  end

  // Beats that fall into the current line. Beat counts are kept less one, so the burst length loads as it comes
  // and no adder sits behind the pins.
  logic [4:0] aligned;
  logic [4:0] in_line_less;
  logic [8:0] count_less;
  logic       fixed;
  logic       short_wrap;

  always_comb begin
    case (size)
      2'd0:    aligned = addr[4:0];
      2'd1:    aligned = {addr[4:1], 1'b0};
      2'd2:    aligned = {addr[4:2], 2'b00};
      default: aligned = {addr[4:3], 3'b000};
    endcase
  end

  assign in_line_less = ~aligned >> size;
  assign fixed = (burst == 2'b00);
  assign short_wrap = (burst == 2'b10) && !container[6] && !container[5];

  always_comb begin
    if (fixed) begin
      count_less = 9'd0;
    end else if (short_wrap || (left_less <= {4'b0000, in_line_less})) begin
      count_less = left_less;
    end else begin
      count_less = {4'b0000, in_line_less};
    end
  end

  // A WRAP burst over more than one line that starts inside a line comes back to that line at its end. Those last
  // beats (the tail) belong to the first line operation, so the burst gives one operation for each line it touches.
  logic       long_wrap;
  logic [4:0] tail;
  logic [8:0] total_less;

  assign long_wrap = (burst == 2'b10) && !short_wrap;
  assign tail = long_wrap ? (aligned >> size) : 5'd0;
  assign total_less = count_less + {4'd0, tail};

  // next line of the burst
  logic [11:0] next_line;
  logic [11:0] wrap_mask;
  logic [11:0] next_addr;

  assign next_line = {addr[11:5] + 7'd1, 5'b00000};
  assign wrap_mask = (burst == 2'b10) ? {5'b00000, container} : 12'hfff;
  assign next_addr = fixed ? addr[11:0] : ((addr[11:0] & ~wrap_mask) | (next_line & wrap_mask));

  // The burst registers are the port's line operation register: the table sees the current line straight from
  // them, and a grant steps the burst on by one line.
  assign step = op_valid && op_ready;
  // The ready comes straight from its register. Reset and quiesce clear that register, so the port stops taking
  // addresses one cycle after either is seen, which keeps both inputs off the path to the pin.
  assign aready = offered;
  assign take = aready && avalid;

  // burst state
  logic busy_next;

  assign busy_next = take || (busy && !(step && (total_less == left_less)));

  always_ff @(posedge clk_sys) begin
    if (!rst_n) begin
      busy <= 1'b0;
      offered <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      offered <= !stop && avalid && !offered && !busy;
      busy <= busy_next;
      op_valid <= busy_next && room;
    end
  end

  // The burst registers load whenever the ready is up, so avalid never reaches their enables. Without a valid the
  // split is idle and what they load is not used.
  always_ff @(posedge clk_sys) begin
    if (offered) begin
      id <= aid;
      addr <= aaddr;
      left_less <= {1'b0, alen};
      size <= asize;
      burst <= aburst;
      container <= wrap_bytes;
    end else if (step) begin
      addr[11:0] <= next_addr;
      left_less <= left_less + ~total_less;
    end
  end

  // fields of the current line operation
  assign op_line = addr[31:5];
  assign op_id = id;
  assign op_offset = addr[4:0];
  assign op_count = count_less[4:0];
  assign op_size = size;
  assign op_wrap = short_wrap ? container[4:0] : 5'h1f;
  assign op_last = (total_less == left_less);
  assign op_tail = tail;

  assign idle = !busy && !offered;

endmodule

// Power controller of the switched DMA side.
// After reset, and whenever standby is withdrawn, it switches the supply on, waits for pwr_good and a settling time,
// clocks the partition in reset, releases it and then opens the clamps. For standby it stops new DMA requests, waits
// until the partition is idle, clamps its outputs, resets it, stops its clock and switches the supply off. It also
// enables the partition's clock gate while there is DMA work, and opens the clamps and the reset in test mode.
module scu_power #(
  parameter int CLAMP_GROUPS = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        standby,
  input  logic        tags_ready,
  input  logic        pwr_good,
  input  logic        dma_idle,
  input  logic        dma_activity,
  output logic        pwr_sw_en,
  output logic [CLAMP_GROUPS-1:0] clamp_pass,
  output logic        clamp_force,
  output logic        dma_rst_n,
  output logic        dma_clock_enable,
  output logic        cfg_quiesce,
  output logic        dma_off,
  output logic        power_done
);

  // each wait loads one less than its length, because the state also spends the cycle at zero
  localparam logic [4:0] SETTLE_CYCLES = 5'd15;
  localparam logic [4:0] RESET_CYCLES = 5'd15;
  localparam logic [4:0] RELEASE_CYCLES = 5'd3;
  localparam logic [4:0] QUIESCE_CYCLES = 5'd3;
  localparam logic [1:0] HANGOVER_CYCLES = 2'd3;

  typedef enum logic [2:0] {
    SETTLE,
    RESET,
    RELEASE,
    ON,
    QUIESCE,
    ISOLATE,
    OFF
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [4:0] count;
  logic [4:0] count_next;
  logic       count_done;
  logic       good;
  logic       leaving_standby;
  logic [CLAMP_GROUPS:0] clamp_on;
  logic       partition_reset_n;
  logic [1:0] hangover;
  logic       dma_busy;

  sync_bit u_good_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (pwr_good),
    .data_out (good)
  );

  assign count_done = count == 5'd0;

  // sequence
  always_comb begin
    state_next = state;
    count_next = count_done ? 5'd0 : count - 5'd1;
    case (state)
      SETTLE: begin
        if (!good) begin
          count_next = SETTLE_CYCLES;
        end else if (count_done) begin
          state_next = RESET;
          count_next = RESET_CYCLES;
        end
      end
      RESET: begin
        if (count_done) begin
          state_next = RELEASE;
          count_next = RELEASE_CYCLES;
        end
      end
      RELEASE: begin
        if (count_done) begin
          state_next = ON;
        end
      end
      ON: begin
        if (standby) begin
          state_next = QUIESCE;
          count_next = QUIESCE_CYCLES;
        end
      end
      QUIESCE: begin
        if (!standby) begin
          state_next = ON;
        end else if (count_done & dma_idle) begin
          state_next = ISOLATE;
          count_next = RESET_CYCLES;
        end
      end
      ISOLATE: begin
        if (count_done) begin
          state_next = OFF;
        end
      end
      OFF: begin
        if (!standby) begin
          state_next = SETTLE;
          count_next = SETTLE_CYCLES;
        end
      end
      default: begin
        state_next = SETTLE;
      end
    endcase
  end

  // the clamps close one cycle before the partition's reset, so that no reset glitch reaches a port
  // the partition stays clocked while it has work, and three cycles longer so its event-check answer settles to idle
  assign dma_busy = dma_activity | ~dma_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SETTLE;
      count <= SETTLE_CYCLES;
      leaving_standby <= 1'b0;
      pwr_sw_en <= 1'b1;
      clamp_on <= '1;
      partition_reset_n <= 1'b0;
      dma_clock_enable <= 1'b0;
      hangover <= '0;
      cfg_quiesce <= 1'b1;
      dma_off <= 1'b1;
      power_done <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      if (state == OFF) begin
        leaving_standby <= 1'b1;
      end else if (state == ON) begin
        leaving_standby <= 1'b0;
      end
      pwr_sw_en <= state_next != OFF;
      clamp_on <= {(CLAMP_GROUPS + 1){(state_next != ON) & (state_next != QUIESCE)}};
      partition_reset_n <= (state_next == RELEASE) | (state_next == ON) | (state_next == QUIESCE) | (state == QUIESCE);
      if (dma_busy) begin
        hangover <= HANGOVER_CYCLES;
      end else if (hangover != 2'd0) begin
        hangover <= hangover - 2'd1;
      end
      case (state_next)
        RESET, RELEASE, ISOLATE: dma_clock_enable <= 1'b1;
        ON, QUIESCE: dma_clock_enable <= dma_busy | (hangover != 2'd0);
        default: dma_clock_enable <= 1'b0;
      endcase
      cfg_quiesce <= (state_next != ON) | standby | ~tags_ready;
      dma_off <= (state_next != ON) & (state_next != QUIESCE) & (state_next != ISOLATE);
      power_done <= ((state == ISOLATE) & (state_next == OFF))
                  | ((state == RELEASE) & (state_next == ON) & leaving_standby);
    end
  end

  // Test mode opens the clamps and the partition's reset. Each group of clamps has its own copy of the enable
  // register, which keeps the enable trees small enough for the port outputs' budget.
  assign clamp_pass = ~clamp_on[CLAMP_GROUPS-1:0] | {CLAMP_GROUPS{test_mode}};
  assign clamp_force = clamp_on[CLAMP_GROUPS] & ~test_mode;
  assign dma_rst_n = partition_reset_n | test_mode;

endmodule

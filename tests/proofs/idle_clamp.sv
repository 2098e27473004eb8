// The partition's idle flag is clamped high from the partition's reset until the partition has been clocked out
// of it, so the flag's own reset value is never seen outside
module idle_clamp (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic standby,
  input logic tags_ready,
  input logic pwr_good,
  input logic dma_idle,
  input logic dma_activity
);

  logic [6:0] clamp_pass;
  logic       clamp_force;
  logic       dma_rst_n;
  logic       dma_clock_enable;
  logic       pwr_sw_en;
  logic       cfg_quiesce;
  logic       dma_off;
  logic       power_done;

  scu_power u_power (.*);

  // Set while the partition is in reset, and until a partition clock edge has come with the reset released. The
  // gate passes an edge at the end of each cycle in which its enable is high.
  logic unsettled;
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!dma_rst_n) begin
      unsettled <= 1'b1;
    end else if (dma_clock_enable) begin
      unsettled <= 1'b0;
    end
  end

  always_comb begin
    if (!started) assume (!rst_n);
`ifndef ANY_MODE
    // functional mode
    assume (!test_mode);
`endif
    if (started && (unsettled || !dma_rst_n)) assert (clamp_force);
  end

endmodule

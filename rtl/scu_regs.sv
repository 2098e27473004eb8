// Register block on hclk with its crossings to clk_sys.
// The AHB-Lite slave answers every access in one cycle, and the settings it holds are sent to clk_sys by a toggle
// handshake: a request toggle, its two-flop synchronizer and an acknowledge toggle back. Status levels come back
// through synchronizers, and events through a second handshake in the other direction. Both halves of each handshake
// are reset by either reset, so a reset of one clock domain alone restarts the transfer cleanly, and the register side
// then sends its settings again.
module scu_regs (
  // register side
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hlink_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,
  input  logic        pwr_good,

  // system side
  input  logic        clk_sys,
  input  logic        sys_rst_n,
  input  logic        slink_rst_n,
  output logic [3:0]  update_mode,
  output logic        standby,
  input  logic        tags_ready,
  input  logic        dma_off,
  input  logic        dma_idle,
  input  logic        parity_error,
  input  logic [7:0]  parity_set,
  input  logic [3:0]  parity_way,
  input  logic        mem_error,
  input  logic        power_done
);

  localparam logic [31:0] ID_VALUE = 32'h4653_0001;

  localparam logic [9:0] OFFSET_ID = 10'h000;
  localparam logic [9:0] OFFSET_CTRL = 10'h001;
  localparam logic [9:0] OFFSET_POWER = 10'h002;
  localparam logic [9:0] OFFSET_STATUS = 10'h003;
  localparam logic [9:0] OFFSET_IRQ_STATUS = 10'h004;
  localparam logic [9:0] OFFSET_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] OFFSET_PARITY_INFO = 10'h006;

  // AHB address phase
  logic       access;
  logic       lane_0;
  logic       data_write;
  logic [9:0] data_word;
  logic       data_lane_0;

  assign access = ahb_hsel & ahb_htrans[1] & ahb_hready;

  // byte 0 holds every writable field
  assign lane_0 = (ahb_hsize >= 3'd2) | ((ahb_hsize == 3'd1) & ~ahb_haddr[1]) | (ahb_haddr[1:0] == 2'd0);

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      data_write <= 1'b0;
      data_word <= '0;
      data_lane_0 <= 1'b0;
    end else begin
      data_write <= access & ahb_hwrite;
      if (access) begin
        data_word <= ahb_haddr[11:2];
        data_lane_0 <= lane_0;
      end
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // register writes
  logic       write_lane_0;
  logic       write_ctrl;
  logic       write_power;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic [3:0] ctrl_update_mode;
  logic       power_standby;
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [31:0] parity_info;
  logic       event_deliver;
  logic [2:0] event_bits;
  logic [11:0] event_info;
  logic [2:0] irq_status_next;
  logic       parity_cleared;

  assign write_lane_0 = data_write & data_lane_0;
  assign write_ctrl = write_lane_0 & (data_word == OFFSET_CTRL);
  assign write_power = write_lane_0 & (data_word == OFFSET_POWER);
  assign write_irq_status = write_lane_0 & (data_word == OFFSET_IRQ_STATUS);
  assign write_irq_enable = write_lane_0 & (data_word == OFFSET_IRQ_ENABLE);
  assign parity_cleared = write_irq_status & ahb_hwdata[0];

  // events set a bit in the same cycle as a clear, and win
  always_comb begin
    irq_status_next = irq_status;
    if (write_irq_status) begin
      irq_status_next = irq_status & ~ahb_hwdata[2:0];
    end
    if (event_deliver) begin
      irq_status_next = irq_status_next | event_bits;
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      ctrl_update_mode <= '0;
      power_standby <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      parity_info <= '0;
      irq <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ctrl_update_mode <= ahb_hwdata[3:0];
      end
      if (write_power) begin
        power_standby <= ahb_hwdata[0];
      end
      if (write_irq_enable) begin
        irq_enable <= ahb_hwdata[2:0];
      end
      irq_status <= irq_status_next;
      if (event_deliver & event_bits[0] & (~irq_status[0] | parity_cleared)) begin
        parity_info <= {1'b1, 19'd0, event_info};
      end else if (parity_cleared) begin
        parity_info <= '0;
      end
      irq <= |(irq_status_next & irq_enable);
    end
  end

  // settings handshake, register side
  logic       settings_dirty;
  logic       settings_toggle;
  logic       settings_ack_seen;
  logic       settings_start;
  logic [3:0] transfer_update_mode;
  logic       transfer_standby;
  logic       settings_request_seen;
  logic       settings_received;

  assign settings_start = settings_dirty & (settings_toggle == settings_ack_seen);

  always_ff @(posedge hclk or negedge hlink_rst_n) begin
    if (!hlink_rst_n) begin
      settings_dirty <= 1'b1;
      settings_toggle <= 1'b0;
      transfer_update_mode <= '0;
      transfer_standby <= 1'b0;
    end else begin
      settings_dirty <= write_ctrl | write_power | (settings_dirty & ~settings_start);
      if (settings_start) begin
        settings_toggle <= ~settings_toggle;
        transfer_update_mode <= ctrl_update_mode;
        transfer_standby <= power_standby;
      end
    end
  end

  sync_bit u_settings_ack_sync (
    .clk      (hclk),
    .rst_n    (hlink_rst_n),
    .data_in  (settings_received),
    .data_out (settings_ack_seen)
  );

  // settings handshake, system side

  sync_bit u_settings_request_sync (
    .clk      (clk_sys),
    .rst_n    (slink_rst_n),
    .data_in  (settings_toggle),
    .data_out (settings_request_seen)
  );

  always_ff @(posedge clk_sys or negedge slink_rst_n) begin
    if (!slink_rst_n) begin
      settings_received <= 1'b0;
    end else begin
      settings_received <= settings_request_seen;
    end
  end

  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      update_mode <= '0;
      standby <= 1'b0;
    end else if (settings_request_seen != settings_received) begin
      update_mode <= transfer_update_mode;
      standby <= transfer_standby;
    end
  end

  // events, system side
  logic       pending_parity;
  logic       pending_mem_error;
  logic       pending_power_done;
  logic [11:0] pending_info;
  logic       event_toggle;
  logic       event_ack_seen;
  logic       event_start;
  logic [2:0] transfer_events;
  logic [11:0] transfer_info;
  logic       event_request_seen;
  logic       event_received;

  assign event_start = (pending_parity | pending_mem_error | pending_power_done) & (event_toggle == event_ack_seen);

  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      pending_parity <= 1'b0;
      pending_mem_error <= 1'b0;
      pending_power_done <= 1'b0;
      pending_info <= '0;
    end else begin
      pending_parity <= parity_error | (pending_parity & ~event_start);
      pending_mem_error <= mem_error | (pending_mem_error & ~event_start);
      pending_power_done <= power_done | (pending_power_done & ~event_start);
      if (parity_error & (event_start | ~pending_parity)) begin
        pending_info <= {parity_way, parity_set};
      end
    end
  end

  always_ff @(posedge clk_sys or negedge slink_rst_n) begin
    if (!slink_rst_n) begin
      event_toggle <= 1'b0;
      transfer_events <= '0;
      transfer_info <= '0;
    end else if (event_start) begin
      event_toggle <= ~event_toggle;
      transfer_events <= {pending_power_done, pending_mem_error, pending_parity};
      transfer_info <= pending_info;
    end
  end

  sync_bit u_event_ack_sync (
    .clk      (clk_sys),
    .rst_n    (slink_rst_n),
    .data_in  (event_received),
    .data_out (event_ack_seen)
  );

  // events, register side

  sync_bit u_event_request_sync (
    .clk      (hclk),
    .rst_n    (hlink_rst_n),
    .data_in  (event_toggle),
    .data_out (event_request_seen)
  );

  assign event_deliver = event_request_seen != event_received;
  assign event_bits = transfer_events;
  assign event_info = transfer_info;

  always_ff @(posedge hclk or negedge hlink_rst_n) begin
    if (!hlink_rst_n) begin
      event_received <= 1'b0;
    end else begin
      event_received <= event_request_seen;
    end
  end

  // status
  logic status_source_idle;
  logic status_ready;
  logic status_dma_off;
  logic status_dma_idle;
  logic status_pwr_good;

  // the clamped idle flag is a gate output, so it is registered before it crosses
  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      status_source_idle <= 1'b0;
    end else begin
      status_source_idle <= dma_idle;
    end
  end

  sync_bit u_ready_sync (
    .clk      (hclk),
    .rst_n    (hlink_rst_n),
    .data_in  (tags_ready),
    .data_out (status_ready)
  );

  sync_bit u_dma_off_sync (
    .clk      (hclk),
    .rst_n    (hlink_rst_n),
    .data_in  (dma_off),
    .data_out (status_dma_off)
  );

  sync_bit u_dma_idle_sync (
    .clk      (hclk),
    .rst_n    (hlink_rst_n),
    .data_in  (status_source_idle),
    .data_out (status_dma_idle)
  );

  sync_bit u_pwr_good_sync (
    .clk      (hclk),
    .rst_n    (hrst_n),
    .data_in  (pwr_good),
    .data_out (status_pwr_good)
  );

  // read data
  logic sync_busy;

  assign sync_busy = settings_dirty | (settings_toggle != settings_ack_seen);

  always_comb begin
    case (data_word)
      OFFSET_ID: ahb_hrdata = ID_VALUE;
      OFFSET_CTRL: ahb_hrdata = {28'd0, ctrl_update_mode};
      OFFSET_POWER: ahb_hrdata = {31'd0, power_standby};
      OFFSET_STATUS: ahb_hrdata = {27'd0, sync_busy, status_pwr_good, status_dma_idle, status_dma_off, status_ready};
      OFFSET_IRQ_STATUS: ahb_hrdata = {29'd0, irq_status};
      OFFSET_IRQ_ENABLE: ahb_hrdata = {29'd0, irq_enable};
      OFFSET_PARITY_INFO: ahb_hrdata = parity_info;
      default: ahb_hrdata = '0;
    endcase
  end

endmodule

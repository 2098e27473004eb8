// Standby entry and exit under traffic, with the switched domain's state unknown while its supply is off
module powerdown_tb;
  import fennel_pkg::*;
  import fennel_ref::*;
  import fennel_tb_pkg::*;

  `include "harness.svh"

  // state by power domain, from the RTL or from the final netlists
  `include "power_state.svh"

  localparam bit [11:0] REG_IRQ_STATUS = 12'h010;
  localparam int STATUS_DMA_OFF = 1;
  localparam int STATUS_SYNC_BUSY = 4;
  localparam int IRQ_POWER_DONE = 2;

  // Power state of the switched domain. Its supply is off from the fall of pwr_sw_en until pwr_good
  // rises again, and its clock is stopped for all of that time.
  logic supply_off = 1'b0;
  int supply_cuts = 0;
  longint supply_cut_at;
  int shortest_cut = 0;
  int longest_cut = 0;

  always @(negedge pwr_sw_en) begin
    if (rst_sys_n && open_at != 0) begin
      supply_off = 1'b1;
      supply_cuts++;
      supply_cut_at = cycle;
      force_switched_state();
      clear_switched_arrays();
      $display("powerdown: supply off at cycle %0d, switched state forced unknown", cycle);
    end
  end

  always @(posedge pwr_sw_en) begin
    if (supply_off) begin
      automatic int length = int'(cycle - supply_cut_at);
      if (shortest_cut == 0 || length < shortest_cut) shortest_cut = length;
      if (length > longest_cut) longest_cut = length;
      $display("powerdown: supply switched on at cycle %0d, after %0d cycles off", cycle, length);
    end
  end

  always @(posedge pwr_good) begin
    if (supply_off) begin
      supply_off = 1'b0;
      release_switched_state();
      $display("powerdown: supply good at cycle %0d, switched state released", cycle);
    end
  end

  always @(negedge clk_sys)
    if (supply_off) clear_switched_arrays();

  // address handshakes of each port, to see when the ports take requests
  wire [3:0] port_takes = {
    (dma3_awvalid & dma3_awready) | (dma3_arvalid & dma3_arready),
    (dma2_awvalid & dma2_awready) | (dma2_arvalid & dma2_arready),
    (dma1_awvalid & dma1_awready) | (dma1_arvalid & dma1_arready),
    (dma0_awvalid & dma0_awready) | (dma0_arvalid & dma0_arready)};
  int addresses_taken [4] = '{0, 0, 0, 0};

  always @(posedge clk_sys)
    foreach (addresses_taken[port])
      if (port_takes[port] === 1'b1) addresses_taken[port]++;

  function automatic int taken_total();
    return addresses_taken.sum();
  endfunction

  function automatic int lines_in_flight();
    return u_port0.b_queue.size() + u_port0.r_queue.size() + u_port1.b_queue.size() + u_port1.r_queue.size()
         + u_port2.b_queue.size() + u_port2.r_queue.size() + u_port3.b_queue.size() + u_port3.r_queue.size();
  endfunction

  // While clamped, no output of the block, no partition output past its clamp and no always-on register that was
  // known when the clamps closed may become unknown.
  logic clamped;
  logic clamped_before = 1'b0;
  int clamp_edges = 0;
  longint clamp_edge_cycle[$];
  int taken_at_edge[$];
  int clamped_cycles = 0;
  int clamped_faults = 0;
  int register_faults = 0;
  int output_faults = 0;
  int clamp_faults = 0;

  assign clamped = rst_sys_n && dut.clamp_pass === 1'b0 && open_at != 0 && cycle >= open_at;

  always @(posedge clk_sys) begin
    if (clamped != clamped_before && rst_sys_n) begin
      clamp_edges++;
      clamp_edge_cycle.push_back(cycle);
      taken_at_edge.push_back(taken_total());
    end
    if (clamped && !clamped_before) begin
      automatic string unknown = snapshot_always_on();
      $display("powerdown: clamps closed at cycle %0d; %0d of %0d always-on registers and arrays not yet known:%s",
        cycle, always_on_unknown_count, ALWAYS_ON_COUNT, unknown);
    end
    if (!clamped && clamped_before && rst_sys_n)
      $display("powerdown: clamps opened at cycle %0d", cycle);
    if (clamped) begin
      automatic string registers = always_on_gone_unknown();
      automatic string outputs = unknown_outputs();
      automatic string clamps = unknown_clamp_outputs();
      clamped_cycles++;
      if (registers != "" || outputs != "" || clamps != "") clamped_faults++;
      if (registers != "") register_faults++;
      if (outputs != "") output_faults++;
      if (clamps != "") clamp_faults++;
      expect_true(registers == "", {"always-on registers unknown while clamped:", registers});
      expect_true(outputs == "", {"block outputs unknown while clamped:", outputs});
      expect_true(clamps == "", {"partition outputs unknown past their clamps:", clamps});
    end
    clamped_before = clamped;
  end

  // Both cores present an event in every cycle from 10 before to 10 after each clamp edge, and every event taken
  // is acknowledged exactly once. Acknowledgements come in event order, so each is matched to the oldest event
  // that has none.
  localparam int EDGE_WINDOW = 10;
  bit [1:0] presented [longint];
  longint awaiting_ack [2][$];
  int acks [2][longint];
  int stray_acks = 0;

  function automatic void track_events(int core, logic taken, logic acknowledged);
    if (acknowledged === 1'b1) begin
      if (awaiting_ack[core].size() == 0) begin
        stray_acks++;
        fail($sformatf("core %0d: acknowledgement with no event awaiting one", core));
      end else begin
        acks[core][awaiting_ack[core].pop_front()]++;
      end
    end
    if (taken === 1'b1) begin
      awaiting_ack[core].push_back(cycle);
      acks[core][cycle] = 0;
    end
  endfunction

  always @(posedge clk_sys) begin
    if (rst_sys_n) begin
      presented[cycle] = {core1_evt_valid === 1'b1, core0_evt_valid === 1'b1};
      track_events(0, core0_evt_valid & core0_evt_ready, core0_ack_valid);
      track_events(1, core1_evt_valid & core1_evt_ready, core1_ack_valid);
    end
  end

  int window_events = 0;

  task automatic check_edge_windows(int expected_edges);
    expect_true(clamp_edges == expected_edges, $sformatf("%0d clamp edges seen, expected %0d", clamp_edges,
      expected_edges));
    foreach (clamp_edge_cycle[i])
      for (longint at = clamp_edge_cycle[i] - EDGE_WINDOW; at <= clamp_edge_cycle[i] + EDGE_WINDOW; at++) begin
        expect_true(presented.exists(at) && presented[at] == 2'b11,
          $sformatf("no event from both cores in cycle %0d of the clamp edge at %0d", at - clamp_edge_cycle[i],
            clamp_edge_cycle[i]));
        for (int core = 0; core < 2; core++)
          if (acks[core].exists(at)) begin
            window_events++;
            expect_true(acks[core][at] == 1, $sformatf("core %0d: the event taken in cycle %0d, %0d from a clamp edge, was acknowledged %0d times",
              core, at, at - clamp_edge_cycle[i], acks[core][at]));
          end
      end
  endtask

  // stimulus: each port reads and writes whole lines that the cores hold dirty, a line of its own at a
  // time, while both cores stream fills and evictions of their instruction ways
  localparam int DIRTY_LINES = 64;
  bit streaming = 1'b0;
  int issued [4] = '{0, 0, 0, 0};

  function automatic line_t dirty_line(int core, int index);
    return {19'(19'h01000 + core * 8), 8'(index)};
  endfunction

  function automatic int port_outstanding(int port);
    case (port)
      0: return u_port0.outstanding();
      1: return u_port1.outstanding();
      2: return u_port2.outstanding();
      default: return u_port3.outstanding();
    endcase
  endfunction

  function automatic void port_burst(int port, line_t line, bit write);
    bit [7:0] strobes[$];
    for (int beat = 0; beat < 4; beat++) strobes.push_back(8'(random64()) | 8'h11);
    case ({write, 2'(port)})
      3'b000: void'(u_port0.read({line, 5'd0}, 3, 3, 2'b01));
      3'b001: void'(u_port1.read({line, 5'd0}, 3, 3, 2'b01));
      3'b010: void'(u_port2.read({line, 5'd0}, 3, 3, 2'b01));
      3'b011: void'(u_port3.read({line, 5'd0}, 3, 3, 2'b01));
      3'b100: void'(u_port0.write_strobes({line, 5'd0}, strobes));
      3'b101: void'(u_port1.write_strobes({line, 5'd0}, strobes));
      3'b110: void'(u_port2.write_strobes({line, 5'd0}, strobes));
      default: void'(u_port3.write_strobes({line, 5'd0}, strobes));
    endcase
  endfunction

  always @(posedge clk_sys)
    if (streaming)
      for (int port = 0; port < 4; port++)
        if (port_outstanding(port) < 6 && chance(30)) begin
          automatic int index = (issued[port] * 4 + port) / 2 % DIRTY_LINES;
          port_burst(port, dirty_line((issued[port] + port) % 2, index), chance(50));
          issued[port]++;
        end

  function automatic void core_events(bit on);
    u_core0.event_stream = on;
    u_core1.event_stream = on;
  endfunction

  task automatic fill_dirty();
    longint deadline = cycle + 4000;
    for (int index = 0; index < DIRTY_LINES; index++) begin
      while (!u_core0.start_fill(dirty_line(0, index), 0, 1'b1) && cycle < deadline) @(posedge clk_sys);
      while (!u_core1.start_fill(dirty_line(1, index), 0, 1'b1) && cycle < deadline) @(posedge clk_sys);
    end
    while (!(u_core0.idle() && u_core1.idle()) && cycle < deadline) @(posedge clk_sys);
    for (int index = 0; index < DIRTY_LINES; index++) begin
      expect_true(u_core0.store(dirty_line(0, index), {random64(), random64(), random64(), random64()}, 32'h0f0f_f00f),
        "core 0 could not store to a line that it filled owned");
      expect_true(u_core1.store(dirty_line(1, index), {random64(), random64(), random64(), random64()}, 32'hf00f_0ff0),
        "core 1 could not store to a line that it filled owned");
    end
  endtask

  function automatic bit models_idle();
    return u_port0.idle() && u_port1.idle() && u_port2.idle() && u_port3.idle() && u_memory.idle() && u_core0.idle()
        && u_core1.idle() && open_ops() == 0;
  endfunction

  // registers
  task automatic wait_status(int bit_index, bit value, int limit);
    bit [31:0] status;
    longint deadline = cycle + limit;
    do begin
      ahb_read(REG_STATUS, status);
    end while (status[bit_index] != value && cycle < deadline);
    expect_true(status[bit_index] == value, $sformatf("STATUS bit %0d not %0d within %0d cycles", bit_index, value,
      limit));
  endtask

  task automatic write_standby(bit value);
    $display("powerdown: STANDBY = %0d written at cycle %0d, %0d bursts taken and open", value, cycle,
      lines_in_flight());
    ahb_write(REG_POWER, {31'd0, value});
  endtask

  // reads IRQ_STATUS.POWER_DONE and clears it
  task automatic take_power_done(bit expected, string what);
    bit [31:0] status;
    ahb_read(REG_IRQ_STATUS, status);
    expect_true(status[IRQ_POWER_DONE] == expected, $sformatf("IRQ_STATUS.POWER_DONE is %0d after %s",
      status[IRQ_POWER_DONE], what));
    ahb_write(REG_IRQ_STATUS, 32'd1 << IRQ_POWER_DONE);
  endtask

  task automatic wait_clamp_edges(int count, int limit);
    longint deadline = cycle + limit;
    while (clamp_edges < count && cycle < deadline) @(posedge clk_sys);
    expect_true(clamp_edges >= count, $sformatf("clamp edge %0d not seen within %0d cycles", count, limit));
  endtask

  int reads_before_off;
  int writes_before_off;
  DmaBurst slow_write;

  initial begin
    automatic int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pwr_good = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;

    // reset, then the tags clear
    rst_sys_n = 1'b0;
    hresetn = 1'b0;
    tags_clear(0);
    #1;
    system_reset();
    mode_change(4'd0, 0, 1000000);
    repeat (12) @(posedge clk_sys);
    rst_sys_n = 1'b1;
    hresetn = 1'b1;
    open_at = cycle + 256;
    mode_changes[mode_changes.size()-1].settle = cycle + 40;
    while (cycle < open_at + 16) @(posedge clk_sys);

    // dirty lines in both cores, then traffic over them with update mode on ports 1 and 3
    for (int i = 0; i < 6; i++) begin
      u_core0.stream_lines.push_back({19'(19'h02000 + i), 8'(8'h80 + i)});
      u_core1.stream_lines.push_back({19'(19'h02100 + i), 8'(8'h80 + i)});
    end
    u_memory.latency = 8;
    u_memory.latency_jitter = 20;
    u_core0.fill_latency = 2;
    u_core1.fill_latency = 2;
    u_core0.writeback_latency = 4;
    u_core1.writeback_latency = 4;
    mode_change(4'b1010, cycle, cycle + 30 + 3 * int'(HCLK_PERIOD / CLK_PERIOD) + 8);
    ahb_write(REG_CTRL, 32'h0000_000a);
    repeat (20) @(posedge clk_sys);
    fill_dirty();
    take_power_done(1'b0, "the power-up from reset");
    streaming = 1'b1;
    core_events(1'b1);
    repeat (1500) @(posedge clk_sys);
    reads_before_off = u_memory.reads;
    writes_before_off = u_memory.writes;

    // standby with traffic and core events running
    write_standby(1'b1);
    wait_status(STATUS_DMA_OFF, 1'b1, 6000);
    repeat (300) @(posedge clk_sys);
    expect_true(supply_off || !pwr_sw_en, "the supply was not switched off in standby");
    write_standby(1'b0);
    wait_status(STATUS_DMA_OFF, 1'b0, 2000);

    // a second standby as soon as the first exit shows in STATUS, while the ports take bursts again
    write_standby(1'b1);
    take_power_done(1'b1, "the first entry and exit");
    wait_status(STATUS_DMA_OFF, 1'b1, 6000);
    take_power_done(1'b1, "the second entry");
    repeat (100) @(posedge clk_sys);

    // STANDBY = 1 again while the exit is still under way: the exit completes, the ports take nothing, and the
    // DMA side goes off again at once
    write_standby(1'b0);
    write_standby(1'b1);
    wait_clamp_edges(5, 2000);
    expect_true(taken_at_edge[4] == taken_at_edge[3], $sformatf("the ports took %0d bursts while open between two standby requests",
      taken_at_edge[4] - taken_at_edge[3]));
    $display("powerdown: clamps open for %0d cycles between the exit and the next entry",
      clamp_edge_cycle[4] - clamp_edge_cycle[3]);
    wait_status(STATUS_DMA_OFF, 1'b1, 500);
    take_power_done(1'b1, "an exit with STANDBY written again during it");
    repeat (100) @(posedge clk_sys);
    write_standby(1'b0);
    wait_status(STATUS_DMA_OFF, 1'b0, 2000);
    take_power_done(1'b1, "the third exit");
    repeat (600) @(posedge clk_sys);

    // STANDBY = 0 while the DMA side quiesces with a write in flight whose W data is held back: the
    // request is withdrawn and the DMA side stays on
    begin
      automatic bit [7:0] strobes[$] = '{8'hff, 8'h0f, 8'hf0, 8'h81};
      automatic int edges = clamp_edges;
      automatic int cuts = supply_cuts;
      automatic int taken_before [4];
      automatic int taken_quiescing;
      automatic longint deadline = cycle + 2000;
      bit [31:0] status;
      slow_write = u_port0.write_strobes({19'h03000, 8'h40, 5'd0}, strobes, 400);
      while (slow_write.accepted == 0 && cycle < deadline) @(posedge clk_sys);
      expect_true(slow_write.accepted != 0, "the write with held W data was not taken");
      write_standby(1'b1);
      wait_status(STATUS_SYNC_BUSY, 1'b0, 200);
      taken_quiescing = taken_total();
      repeat (10) @(posedge clk_sys);
      ahb_read(REG_STATUS, status);
      expect_true(!status[STATUS_DMA_OFF], "STATUS.DMA_OFF rose with a line in flight");
      expect_true(slow_write.finished == NEVER && slow_write.data_sent == NEVER,
        "the write with held W data finished before STANDBY was withdrawn");
      taken_quiescing = taken_total() - taken_quiescing;
      expect_true(taken_quiescing == 0, $sformatf("the ports took %0d bursts while quiescing", taken_quiescing));
      taken_before = addresses_taken;
      write_standby(1'b0);
      wait_status(STATUS_SYNC_BUSY, 1'b0, 200);
      deadline = cycle + 1000;
      while (!(addresses_taken[0] > taken_before[0] && addresses_taken[1] > taken_before[1]
               && addresses_taken[2] > taken_before[2] && addresses_taken[3] > taken_before[3])
             && cycle < deadline) @(posedge clk_sys);
      foreach (taken_before[port])
        expect_true(addresses_taken[port] > taken_before[port], $sformatf("port %0d took nothing after STANDBY was withdrawn",
          port));
      while (slow_write.finished == NEVER && cycle < deadline) @(posedge clk_sys);
      expect_true(slow_write.finished != NEVER, "the write with held W data was not answered");
      expect_true(clamp_edges == edges && supply_cuts == cuts && pwr_sw_en === 1'b1,
        "the clamps or the supply moved for a withdrawn standby");
      ahb_read(REG_STATUS, status);
      expect_true(!status[STATUS_DMA_OFF], "STATUS.DMA_OFF is set after a withdrawn standby");
      take_power_done(1'b0, "a withdrawn standby");
      $display("powerdown: STANDBY withdrawn while quiescing; the write with held W data answered at cycle %0d",
        slow_write.finished);
    end
    repeat (300) @(posedge clk_sys);

    // STANDBY = 0 as soon as the clamps have closed: the entry completes, and the exit follows at once
    begin
      automatic int cuts = supply_cuts;
      write_standby(1'b1);
      wait_clamp_edges(7, 6000);
      write_standby(1'b0);
      wait_clamp_edges(8, 2000);
      expect_true(supply_cuts == cuts + 1, "the supply was not cut once for an entry withdrawn after the clamps closed");
      wait_status(STATUS_DMA_OFF, 1'b0, 200);
      take_power_done(1'b1, "an entry withdrawn after the clamps closed");
    end
    repeat (1500) @(posedge clk_sys);

    // drain, then check every line in memory and in the cores
    streaming = 1'b0;
    core_events(1'b0);
    begin
      automatic longint deadline = cycle + 20000;
      while (!models_idle() && cycle < deadline && failures == 0) @(posedge clk_sys);
      expect_true(models_idle(), {"traffic did not drain after power-up; ", first_open_op()});
    end
    repeat (8) @(posedge clk_sys);
    u_core0.final_check();
    u_core1.final_check();
    foreach (lines[line])
      if (!u_core0.holds_dirty(line) && !u_core1.holds_dirty(line))
        expect_true(memory_line(line) == coherent_value(line), $sformatf("%s ends in memory as %h, but its value is %h",
          line_name(line), memory_line(line), coherent_value(line)));
    expect_true(u_port0.writes_issued == u_port0.writes_answered && u_port1.writes_issued == u_port1.writes_answered
      && u_port2.writes_issued == u_port2.writes_answered && u_port3.writes_issued == u_port3.writes_answered,
      "a write burst was not answered");
    expect_true(u_port0.reads_issued == u_port0.reads_answered && u_port1.reads_issued == u_port1.reads_answered
      && u_port2.reads_issued == u_port2.reads_answered && u_port3.reads_issued == u_port3.reads_answered,
      "a read burst was not answered");
    expect_true(u_memory.reads > reads_before_off && u_memory.writes > writes_before_off,
      "no memory reads or writes after power-up");
    expect_true(awaiting_ack[0].size() == 0 && awaiting_ack[1].size() == 0, "an event was never acknowledged");
    check_edge_windows(8);
    report();
    $finish;
  end

  task automatic report();
    $display("powerdown: forced unknown while off: %0d switched registers and cells, %0d arrays and macro registers, %0d partition outputs",
      SWITCHED_STATE_COUNT, SWITCHED_ARRAY_COUNT, SWITCHED_OUTPUT_COUNT);
    $display("powerdown: checked while clamped: %0d always-on registers and arrays, %0d block outputs, %0d clamp outputs",
      ALWAYS_ON_COUNT, OUTPUT_COUNT, CLAMP_COUNT);
    $display("powerdown: %0d clamp edges, supply cut %0d times for %0d to %0d cycles", clamp_edges, supply_cuts,
      shortest_cut, longest_cut);
    $display("powerdown: %0d of %0d clamped cycles with an unknown always-on register or output (registers %0d, block outputs %0d, clamp outputs %0d)",
      clamped_faults, clamped_cycles, register_faults, output_faults, clamp_faults);
    $display("powerdown: %0d events taken within %0d cycles of a clamp edge, %0d acknowledgements without an event",
      window_events, EDGE_WINDOW, stray_acks);
    $display("powerdown: %0d events taken, memory %0d reads and %0d writes (%0d and %0d after the first standby)",
      u_core0.events_accepted + u_core1.events_accepted, u_memory.reads, u_memory.writes,
      u_memory.reads - reads_before_off, u_memory.writes - writes_before_off);
    if (failures == 0) $display("POWERDOWN PASS: %0d checks", checks);
    else $display("POWERDOWN FAIL: %0d failures, first: %s", failures, first_failure);
  endtask

  // watchdog
  initial begin
    #(CLK_PERIOD * 40000);
    fail($sformatf("watchdog at cycle %0d", cycle));
    report();
    $finish;
  end

endmodule

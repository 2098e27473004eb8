// Standby entry and exit under traffic, with the switched domain's state unknown while its supply is off
module powerdown_tb;
  import fennel_pkg::*;
  import fennel_ref::*;
  import fennel_tb_pkg::*;

  `include "harness.svh"

  // registers by power domain, from the RTL
  `include "power_state.svh"

  // Power state of the switched domain. Its supply is off from the fall of pwr_sw_en until pwr_good
  // rises again, and its clock is stopped for all of that time.
  logic supply_off = 1'b0;
  logic clamped;
  int clamp_edges = 0;
  longint clamp_edge_cycle[$];
  int clamped_cycles = 0;
  int clamped_faults = 0;

  assign clamped = rst_sys_n && dut.clamp_pass === 1'b0 && open_at != 0 && cycle >= open_at;

  always @(negedge pwr_sw_en) begin
    if (rst_sys_n && open_at != 0) begin
      supply_off = 1'b1;
      force_switched_state();
      clear_switched_arrays();
      $display("powerdown: supply off at cycle %0d, switched state forced unknown", cycle);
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

  // While clamped, no output of the block and no always-on register that was known may become unknown.
  logic clamped_before = 1'b0;

  always @(posedge clk_sys) begin
    if (clamped && !clamped_before) begin
      string unknown = snapshot_always_on();
      clamp_edges++;
      clamp_edge_cycle.push_back(cycle);
      $display("powerdown: clamps closed at cycle %0d; of %0d always-on registers and arrays, these were not yet known:%s",
        cycle, ALWAYS_ON_COUNT, unknown);
    end
    if (!clamped && clamped_before && rst_sys_n) begin
      clamp_edges++;
      clamp_edge_cycle.push_back(cycle);
      $display("powerdown: clamps opened at cycle %0d", cycle);
    end
    if (clamped) begin
      string registers = always_on_gone_unknown();
      string outputs = unknown_outputs();
      clamped_cycles++;
      if (registers != "" || outputs != "") clamped_faults++;
      expect_true(registers == "", {"always-on registers unknown while clamped:", registers});
      expect_true(outputs == "", {"block outputs unknown while clamped:", outputs});
    end
    clamped_before = clamped;
  end

  // Both cores present an event in every cycle from 10 before to 10 after each clamp edge.
  localparam int EDGE_WINDOW = 10;
  bit [1:0] presented [longint];

  always @(posedge clk_sys)
    if (rst_sys_n) presented[cycle] = {core1_evt_valid === 1'b1, core0_evt_valid === 1'b1};

  task automatic check_edge_windows();
    expect_true(clamp_edges == 2, $sformatf("%0d clamp edges seen, expected the closing and the opening one",
      clamp_edges));
    foreach (clamp_edge_cycle[i])
      for (longint at = clamp_edge_cycle[i] - EDGE_WINDOW; at <= clamp_edge_cycle[i] + EDGE_WINDOW; at++)
        expect_true(presented.exists(at) && presented[at] == 2'b11,
          $sformatf("no event from both cores in cycle %0d of the clamp edge at %0d", at - clamp_edge_cycle[i],
            clamp_edge_cycle[i]));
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
          int index = (issued[port] * 4 + port) / 2 % DIRTY_LINES;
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

  task automatic wait_status(int bit_index, bit value, int limit);
    bit [31:0] status;
    longint deadline = cycle + limit;
    do begin
      ahb_read(REG_STATUS, status);
    end while (status[bit_index] != value && cycle < deadline);
    expect_true(status[bit_index] == value, $sformatf("STATUS bit %0d not %0d within %0d cycles", bit_index, value,
      limit));
  endtask

  int reads_before_off;
  int writes_before_off;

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
    streaming = 1'b1;
    core_events(1'b1);
    repeat (1500) @(posedge clk_sys);
    reads_before_off = u_memory.reads;
    writes_before_off = u_memory.writes;

    // standby with traffic and core events running
    ahb_write(REG_POWER, 32'h0000_0001);
    wait_status(1, 1'b1, 6000);
    repeat (300) @(posedge clk_sys);
    expect_true(supply_off || !pwr_sw_en, "the supply was not switched off in standby");

    // back on, and traffic again
    ahb_write(REG_POWER, 32'h0000_0000);
    wait_status(1, 1'b0, 2000);
    repeat (2500) @(posedge clk_sys);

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
    check_edge_windows();

    $display("powerdown: %0d of %0d clamped cycles with an unknown always-on register or output", clamped_faults,
      clamped_cycles);
    $display("powerdown: %0d events taken, memory %0d reads and %0d writes (%0d and %0d after standby)",
      u_core0.events_accepted + u_core1.events_accepted, u_memory.reads, u_memory.writes,
      u_memory.reads - reads_before_off, u_memory.writes - writes_before_off);
    if (failures == 0) $display("POWERDOWN PASS: %0d checks", checks);
    else $display("POWERDOWN FAIL: %0d failures, first: %s", failures, first_failure);
    $finish;
  end

  // watchdog
  initial begin
    #(CLK_PERIOD * 40000);
    $display("POWERDOWN FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule

// AXI4 DMA master for one slave port of the block
module dma_master_model
  import fennel_pkg::*;
  import fennel_ref::*;
  import fennel_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_closed,
  input  logic        port_quiesced,

  output logic        awvalid,
  input  logic        awready,
  output logic [3:0]  awid,
  output logic [31:0] awaddr,
  output logic [7:0]  awlen,
  output logic [2:0]  awsize,
  output logic [1:0]  awburst,
  output logic        awlock,

  output logic        wvalid,
  input  logic        wready,
  output logic [63:0] wdata,
  output logic [7:0]  wstrb,
  output logic        wlast,

  input  logic        bvalid,
  output logic        bready,
  input  logic [3:0]  bid,
  input  logic [1:0]  bresp,

  output logic        arvalid,
  input  logic        arready,
  output logic [3:0]  arid,
  output logic [31:0] araddr,
  output logic [7:0]  arlen,
  output logic [2:0]  arsize,
  output logic [1:0]  arburst,
  output logic        arlock,

  input  logic        rvalid,
  output logic        rready,
  input  logic [3:0]  rid,
  input  logic [63:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rlast
);

  RandomStream draw;

  // settings, written by the tests
  int address_gap_percent = 0;
  int data_gap_percent = 0;
  int bready_percent = 100;
  bit early_data = 1'b0;
  bit random_traffic = 1'b0;
  int traffic_percent = 10;
  int write_percent = 50;
  int max_outstanding = 32;
  int long_burst_percent = 2;
  int lock_percent = 10;
  int sparse_percent = 50;
  int rready_percent = 100;

  // counts
  int writes_issued = 0;
  int writes_answered = 0;
  int reads_issued = 0;
  int reads_answered = 0;
  int write_lines = 0;
  int read_lines = 0;
  int slverr_seen = 0;

  // the first AW or AR taken since the test cleared it
  longint address_taken = NEVER;

  class Schedule;
    DmaBurst burst;
    int data_delay;
    int beat_gap;
    int slow_beats;
    DmaBurst after_read;
    bit aw_done;
    int beats_sent;
    longint next_beat;
    bit done;
  endclass

  Schedule aw_queue[$];
  Schedule w_queue[$];
  DmaBurst b_queue[$];
  DmaBurst ar_queue[$];
  DmaBurst r_queue[$];
  Schedule aw_current;
  DmaBurst ar_current;
  bit [1:0] data_stall;

  function automatic string name();
    return $sformatf("port %0d", PORT);
  endfunction

  // ------------------------------------------------------------------
  // bursts

  function automatic DmaBurst make_burst(bit write, bit [31:0] address, int len, int size, bit [1:0] kind);
    DmaBurst burst = new;
    burst.port = PORT;
    burst.write = write;
    burst.id = 4'(draw.below(16));
    burst.addr = address;
    burst.len = 8'(len);
    burst.size = 3'(size);
    burst.kind = kind;
    burst.lock = draw.chance(lock_percent);
    return burst;
  endfunction

  // Data and strobes for each beat; sparse strobes drop lanes at random.
  function automatic void fill_data(DmaBurst burst, int sparse);
    for (int beat = 0; beat <= burst.len; beat++) begin
      bit [7:0] lanes = address_lanes(burst_beat_address(burst, beat), burst.size);
      bit [7:0] strobes = lanes;
      if (sparse != 0)
        for (int lane = 0; lane < 8; lane++)
          if (draw.below(100) < sparse) strobes[lane] = 1'b0;
      burst.wdata.push_back(draw.next());
      burst.wstrb.push_back(strobes);
    end
  endfunction

  function automatic Schedule queue_write(DmaBurst burst, int data_delay = 0, int beat_gap = 0, DmaBurst after_read = null);
    Schedule item = new;
    build_ops(burst);
    item.burst = burst;
    item.data_delay = data_delay;
    item.beat_gap = beat_gap;
    item.after_read = after_read;
    aw_queue.push_back(item);
    w_queue.push_back(item);
    return item;
  endfunction

  function automatic void queue_read(DmaBurst burst);
    build_ops(burst);
    ar_queue.push_back(burst);
  endfunction

  function automatic DmaBurst write(bit [31:0] address, int len, int size, bit [1:0] kind, int sparse = 0,
                                   int data_delay = 0, int beat_gap = 0, DmaBurst after_read = null);
    DmaBurst burst = make_burst(1'b1, address, len, size, kind);
    fill_data(burst, sparse);
    void'(queue_write(burst, data_delay, beat_gap, after_read));
    return burst;
  endfunction

  // A write with explicit strobes for each beat of a 64-bit INCR burst.
  function automatic DmaBurst write_strobes(bit [31:0] address, bit [7:0] strobes[$], int data_delay = 0, int beat_gap = 0);
    DmaBurst burst = make_burst(1'b1, address, strobes.size() - 1, 3, 2'b01);
    foreach (strobes[i]) begin
      burst.wdata.push_back(draw.next());
      burst.wstrb.push_back(strobes[i]);
    end
    void'(queue_write(burst, data_delay, beat_gap));
    return burst;
  endfunction

  function automatic DmaBurst slow_write(bit [31:0] address, int len, int beat_gap, int slow_beats);
    DmaBurst burst = make_burst(1'b1, address, len, 3, 2'b01);
    Schedule item;
    fill_data(burst, 30);
    item = queue_write(burst, 0, beat_gap);
    item.slow_beats = slow_beats;
    return burst;
  endfunction

  function automatic DmaBurst read(bit [31:0] address, int len, int size, bit [1:0] kind);
    DmaBurst burst = make_burst(1'b0, address, len, size, kind);
    queue_read(burst);
    return burst;
  endfunction

  // A legal random burst over the line pool: every type, size and length, unaligned starts, no 4 KB crossing.
  function automatic void random_burst(bit write_burst);
    line_t line = line_pool[draw.below(line_pool.size())];
    int size = draw.below(4);
    int bytes = 1 << size;
    int kind_choice = draw.below(10);
    bit [1:0] kind = (kind_choice < 2) ? 2'b00 : (kind_choice < 4) ? 2'b10 : 2'b01;
    bit [31:0] address = {line, 5'd0} + draw.below(32);
    int len;
    DmaBurst burst;
    if (kind == 2'b10) begin
      len = (2 << draw.below(4)) - 1;
      address = (address / bytes) * bytes;
    end else if (kind == 2'b00) begin
      len = draw.below(4);
    end else begin
      int room;
      len = draw.chance(long_burst_percent) ? draw.below(256) : draw.below(8);
      room = (4096 - (address % 4096)) / bytes - 1;
      if (len > room) len = room;
    end
    burst = make_burst(write_burst, address, len, size, kind);
    if (write_burst) begin
      fill_data(burst, draw.chance(sparse_percent) ? draw.range(10, 60) : 0);
      void'(queue_write(burst, draw.chance(20) ? draw.below(20) : 0, draw.chance(10) ? draw.below(6) : 0));
    end else begin
      queue_read(burst);
    end
  endfunction

  function automatic int outstanding();
    return aw_queue.size() + w_queue.size() + b_queue.size() + ar_queue.size() + r_queue.size()
         + ((aw_current != null) ? 1 : 0) + ((ar_current != null) ? 1 : 0);
  endfunction

  // bursts offered or queued at AW and not yet taken
  function automatic int aw_waiting();
    return aw_queue.size() + ((aw_current != null) ? 1 : 0);
  endfunction

  // What the port still waits for, for the drain message.
  function automatic string describe();
    string text = $sformatf("port %0d:", PORT);
    if (aw_current != null) text = {text, $sformatf(" AW %08h offered", aw_current.burst.addr)};
    if (aw_queue.size() != 0) text = {text, $sformatf(" %0d AWs queued", aw_queue.size())};
    if (w_queue.size() != 0)
      text = {text, $sformatf(" W of %08h at beat %0d of %0d (AW %s)", w_queue[0].burst.addr, w_queue[0].beats_sent,
        w_queue[0].burst.len + 1, w_queue[0].aw_done ? "taken" : "not taken")};
    if (b_queue.size() != 0) text = {text, $sformatf(" %0d Bs due, first for %08h", b_queue.size(), b_queue[0].addr)};
    if (ar_current != null) text = {text, $sformatf(" AR %08h offered", ar_current.addr)};
    if (ar_queue.size() != 0) text = {text, $sformatf(" %0d ARs queued", ar_queue.size())};
    if (r_queue.size() != 0)
      text = {text, $sformatf(" %0d reads due, first %08h at beat %0d of %0d", r_queue.size(), r_queue[0].addr,
        r_queue[0].beats_returned, r_queue[0].len + 1)};
    return text;
  endfunction

  // Bursts that the block took and has not finished: W beats, B or R still due.
  function automatic bit taken_bursts_open();
    if (b_queue.size() != 0 || r_queue.size() != 0) return 1'b1;
    foreach (w_queue[i])
      if (w_queue[i].aw_done) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit idle();
    if (aw_current != null || ar_current != null) return 1'b0;
    return aw_queue.size() == 0 && w_queue.size() == 0 && b_queue.size() == 0 && ar_queue.size() == 0
        && r_queue.size() == 0;
  endfunction

  // ------------------------------------------------------------------
  // channels

  task automatic drive_aw();
    if (awvalid && awready) begin
      if (port_closed || port_quiesced) fail($sformatf("%s took an AW while closed or quiesced", name()));
      aw_current.aw_done = 1'b1;
      if (address_taken == NEVER) address_taken = cycle;
      aw_current.burst.accepted = cycle;
      foreach (aw_current.burst.ops[i]) op_accepted(aw_current.burst.ops[i]);
      b_queue.push_back(aw_current.burst);
      writes_issued++;
      write_lines += aw_current.burst.ops.size();
      aw_current = null;
    end
    if (aw_current == null && aw_queue.size() != 0 && !(address_gap_percent != 0 && draw.chance(address_gap_percent))) begin
      aw_current = aw_queue.pop_front();
      awvalid <= 1'b1;
      awid <= aw_current.burst.id;
      awaddr <= aw_current.burst.addr;
      awlen <= aw_current.burst.len;
      awsize <= aw_current.burst.size;
      awburst <= aw_current.burst.kind;
      awlock <= aw_current.burst.lock;
    end else if (aw_current == null) begin
      awvalid <= 1'b0;
    end
  endtask

  task automatic drive_w();
    Schedule item;
    if (wvalid && wready) begin
      if (port_closed) fail($sformatf("%s took a W beat while closed", name()));
      item = w_queue[0];
      item.beats_sent++;
      item.next_beat = (item.slow_beats == 0 || item.beats_sent < item.slow_beats) ? cycle + item.beat_gap : cycle;
      if (item.beats_sent > item.burst.len) begin
        item.burst.data_sent = cycle;
        void'(w_queue.pop_front());
      end
    end else if (wvalid) begin
      return;
    end
    wvalid <= 1'b0;
    if (w_queue.size() == 0) return;
    item = w_queue[0];
    if (!item.aw_done && !early_data) return;
    if (item.beats_sent == 0 && item.aw_done && cycle < item.burst.accepted + item.data_delay) return;
    if (item.after_read != null && item.after_read.beats_returned <= item.after_read.len) return;
    if (cycle < item.next_beat) return;
    if (data_gap_percent != 0 && draw.chance(data_gap_percent)) return;
    wvalid <= 1'b1;
    wdata <= item.burst.wdata[item.beats_sent];
    wstrb <= item.burst.wstrb[item.beats_sent];
    wlast <= (item.beats_sent == item.burst.len);
  endtask

  task automatic drive_ar();
    if (arvalid && arready) begin
      if (port_closed || port_quiesced) fail($sformatf("%s took an AR while closed or quiesced", name()));
      ar_current.accepted = cycle;
      if (address_taken == NEVER) address_taken = cycle;
      foreach (ar_current.ops[i]) op_accepted(ar_current.ops[i]);
      r_queue.push_back(ar_current);
      reads_issued++;
      read_lines += ar_current.ops.size();
      ar_current = null;
    end
    if (ar_current == null && ar_queue.size() != 0 && !(address_gap_percent != 0 && draw.chance(address_gap_percent))) begin
      ar_current = ar_queue.pop_front();
      arvalid <= 1'b1;
      arid <= ar_current.id;
      araddr <= ar_current.addr;
      arlen <= ar_current.len;
      arsize <= ar_current.size;
      arburst <= ar_current.kind;
      arlock <= ar_current.lock;
    end else if (ar_current == null) begin
      arvalid <= 1'b0;
    end
  endtask

  bit previous_b_wait;
  bit [3:0] previous_bid;
  bit [1:0] previous_bresp;
  bit previous_r_wait;
  bit [3:0] previous_rid;
  bit [63:0] previous_rdata;
  bit [1:0] previous_rresp;
  bit previous_rlast;

  task automatic receive_b();
    if (previous_b_wait)
      expect_true(bvalid && bid == previous_bid && bresp == previous_bresp,
        $sformatf("%s: B changed or dropped before it was taken", name()));
    previous_b_wait = bvalid && !bready;
    previous_bid = bid;
    previous_bresp = bresp;
    if (bvalid && bready) begin
      if (b_queue.size() == 0) begin
        fail($sformatf("%s: B response with no write burst waiting for one", name()));
      end else begin
        DmaBurst burst = b_queue.pop_front();
        write_burst_response(burst, bid, bresp);
        if (bresp == AXI_SLVERR) slverr_seen++;
        writes_answered++;
        burst.finished = cycle;
      end
    end
    bready <= (bready_percent >= 100) || draw.chance(bready_percent);
  endtask

  task automatic receive_r();
    if (previous_r_wait)
      expect_true(rvalid && rid == previous_rid && rdata == previous_rdata && rresp == previous_rresp
        && rlast == previous_rlast, $sformatf("%s: R beat changed or dropped before it was taken", name()));
    previous_r_wait = rvalid && !rready;
    previous_rid = rid;
    previous_rdata = rdata;
    previous_rresp = rresp;
    previous_rlast = rlast;
    if (rvalid && rready) begin
      if (r_queue.size() == 0) begin
        fail($sformatf("%s: R beat with no read burst waiting for one", name()));
      end else begin
        DmaBurst burst = r_queue[0];
        int beat = burst.beats_returned;
        DmaOp op = burst.ops[burst.beat_op[beat]];
        bit [31:0] address = burst.beat_address[beat];
        bit [7:0] lanes = burst.beat_lanes[beat];
        expect_true(rid == burst.id, $sformatf("%s: RID %0d, expected %0d", name(), rid, burst.id));
        expect_true(rlast == (beat == burst.len), $sformatf("%s: RLAST %0d on beat %0d of %0d", name(), rlast, beat,
          burst.len + 1));
        if (op.read_mask == '0) op.read_resp = rresp;
        else if (op.read_resp != rresp) op.read_resp_mixed = 1'b1;
        for (int lane = 0; lane < 8; lane++) begin
          if (lanes[lane]) begin
            int offset = int'(address[4:3]) * 8 + lane;
            op.read_data[offset*8 +: 8] = rdata[lane*8 +: 8];
            op.read_mask[offset] = 1'b1;
          end
        end
        if (rresp == AXI_SLVERR) slverr_seen++;
        burst.beats_returned++;
        if (burst.beat_ends_op[beat]) read_op_returned(op);
        if (beat == burst.len) begin
          void'(r_queue.pop_front());
          reads_answered++;
          burst.finished = cycle;
        end
      end
    end
    rready <= (rready_percent >= 100) || draw.chance(rready_percent);
  endtask

  task automatic reset_state();
    if (draw == null) draw = new(10 + PORT);
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    ar_queue.delete();
    r_queue.delete();
    aw_current = null;
    ar_current = null;
    writes_issued = 0;
    writes_answered = 0;
    reads_issued = 0;
    reads_answered = 0;
    previous_b_wait = 1'b0;
    previous_r_wait = 1'b0;
    awvalid <= 1'b0;
    awid <= '0;
    awaddr <= '0;
    awlen <= '0;
    awsize <= '0;
    awburst <= '0;
    awlock <= 1'b0;
    wvalid <= 1'b0;
    wdata <= '0;
    wstrb <= '0;
    wlast <= 1'b0;
    bready <= 1'b0;
    arvalid <= 1'b0;
    arid <= '0;
    araddr <= '0;
    arlen <= '0;
    arsize <= '0;
    arburst <= '0;
    arlock <= 1'b0;
    rready <= 1'b0;
  endtask

  // new bursts are drawn at the falling edge, away from the channels
  always @(negedge clk)
    if (rst_n && random_traffic && outstanding() < max_outstanding && draw.chance(traffic_percent))
      random_burst(draw.chance(write_percent));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_state();
    end else begin
      if (port_closed)
        expect_true(!bvalid && !rvalid, $sformatf("%s: response while the port is in reset or off", name()));
      drive_aw();
      drive_w();
      drive_ar();
      receive_b();
      receive_r();
    end
  end

endmodule

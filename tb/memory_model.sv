// System memory behind the block's 128-bit AXI4 master
module memory_model
  import fennel_pkg::*;
  import fennel_ref::*;
  import fennel_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         master_off,

  input  logic         awvalid,
  output logic         awready,
  input  logic [6:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,

  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [6:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [6:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,

  output logic         rvalid,
  input  logic         rready,
  output logic [6:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  RandomStream draw;

  // settings, written by the tests
  int latency = 12;
  int latency_jitter = 20;
  int ready_percent = 100;
  int error_percent = 0;
  bit error_lines [line_t];

  // counts
  int reads = 0;
  int writes = 0;
  int errors = 0;
  int max_in_flight = 0;

  class Access;
    bit write;
    bit [6:0] id;
    line_t line;
    bit [1:0] resp;
    bit [255:0] data;
    bit [31:0] strobes;
    longint due;
    int beats;
  endclass

  Access write_wait[$];
  bit [287:0] write_lines[$];
  Access write_reply[$];
  Access read_reply[$];
  Access b_current;
  Access r_current;
  int r_beat = 0;
  bit id_busy [int];

  function automatic bit [1:0] planned_resp(line_t line);
    if (error_lines.exists(line)) return AXI_SLVERR;
    if (error_percent != 0 && draw.chance(error_percent)) return AXI_SLVERR;
    return AXI_OKAY;
  endfunction

  function automatic longint due_time();
    return cycle + latency + ((latency_jitter != 0) ? draw.below(latency_jitter + 1) : 0);
  endfunction

  function automatic void check_request(string kind, bit [6:0] id, bit [31:0] address, bit [7:0] len, bit [2:0] size,
                                        bit [1:0] burst);
    expect_true(len == 8'd1 && size == 3'd4 && burst == 2'b01 && address[4:0] == 5'd0,
      $sformatf("memory %s %08h: len %0d size %0d burst %0d, expected a two-beat INCR line", kind, address, len, size,
        burst));
    expect_true(int'(id) < ORDER_ENTRIES, $sformatf("memory %s ID %0d is not an ordering entry", kind, id));
    expect_true(!id_busy.exists(int'(id)), $sformatf("memory %s ID %0d is already in flight", kind, id));
    id_busy[int'(id)] = 1'b1;
    if (id_busy.size() > max_in_flight) max_in_flight = id_busy.size();
  endfunction

  // Sorted insert, so responses leave by due time whatever their order of arrival.
  function automatic void schedule(ref Access queue[$], Access item);
    int index = queue.size();
    while (index > 0 && queue[index-1].due > item.due) index--;
    queue.insert(index, item);
  endfunction

  bit previous_aw_wait;
  bit [47:0] previous_aw;
  bit previous_w_wait;
  bit [144:0] previous_w;
  bit previous_ar_wait;
  bit [47:0] previous_ar;
  bit [127:0] write_low;
  bit [15:0] write_low_strobes;
  bit write_second;

  task automatic accept_requests();
    bit [47:0] aw_now = {awid, awaddr, awlen, awsize, awburst};
    bit [144:0] w_now = {wdata, wstrb, wlast};
    bit [47:0] ar_now = {arid, araddr, arlen, arsize, arburst};
    if (previous_aw_wait) expect_true(awvalid && aw_now == previous_aw, "memory AW changed or dropped before it was taken");
    if (previous_w_wait) expect_true(wvalid && w_now == previous_w, "memory W changed or dropped before it was taken");
    if (previous_ar_wait) expect_true(arvalid && ar_now == previous_ar, "memory AR changed or dropped before it was taken");
    previous_aw_wait = awvalid && !awready;
    previous_w_wait = wvalid && !wready;
    previous_ar_wait = arvalid && !arready;
    previous_aw = aw_now;
    previous_w = w_now;
    previous_ar = ar_now;

    if (awvalid && awready) begin
      Access item = new;
      check_request("write", awid, awaddr, awlen, awsize, awburst);
      item.write = 1'b1;
      item.id = awid;
      item.line = awaddr[31:5];
      item.resp = planned_resp(item.line);
      memory_write_issued(item.line);
      write_wait.push_back(item);
    end

    // W may come ahead of its AW, as AXI allows; lines are paired with AWs in order.
    if (wvalid && wready) begin
      if (!write_second) begin
        expect_true(!wlast, "memory W: first beat of a line with WLAST");
        write_low = wdata;
        write_low_strobes = wstrb;
        write_second = 1'b1;
      end else begin
        expect_true(wlast, "memory W: second beat of a line without WLAST");
        write_second = 1'b0;
        write_lines.push_back({wstrb, write_low_strobes, wdata, write_low});
      end
    end

    while (write_wait.size() != 0 && write_lines.size() != 0) begin
      Access item = write_wait.pop_front();
      bit [287:0] beats = write_lines.pop_front();
      item.data = beats[255:0];
      item.strobes = beats[287:256];
      memory_write_data(item.line, item.data, item.strobes, item.resp);
      if (item.resp != AXI_OKAY) errors++;
      item.due = due_time();
      schedule(write_reply, item);
      writes++;
    end

    if (arvalid && arready) begin
      Access item = new;
      check_request("read", arid, araddr, arlen, arsize, arburst);
      item.id = arid;
      item.line = araddr[31:5];
      item.resp = planned_resp(item.line);
      memory_read_issued(item.line);
      item.data = memory_line(item.line);
      if (item.resp != AXI_OKAY) begin
        item.data = ~item.data;
        errors++;
      end
      item.due = due_time();
      schedule(read_reply, item);
      reads++;
    end
  endtask

  task automatic send_responses();
    if (bvalid) begin
      expect_true(bready, "memory master dropped BREADY");
      if (bready) begin
        memory_write_responded(b_current.line, b_current.resp);
        id_busy.delete(int'(b_current.id));
        b_current = null;
      end
    end
    if (b_current == null && write_reply.size() != 0 && write_reply[0].due <= cycle) b_current = write_reply.pop_front();
    bvalid <= b_current != null;
    // if and else, not ?:, because the coverage build reads both arms and dereferences a null handle
    if (b_current != null) begin
      bid <= b_current.id;
      bresp <= b_current.resp;
    end else begin
      bid <= '0;
      bresp <= '0;
    end

    if (rvalid) begin
      expect_true(rready, "memory master dropped RREADY");
      if (rready) begin
        r_beat++;
        if (r_beat == 2) begin
          memory_read_returned(r_current.line, r_current.data, r_current.resp);
          id_busy.delete(int'(r_current.id));
          r_current = null;
        end
      end
    end
    if (r_current == null && read_reply.size() != 0 && read_reply[0].due <= cycle) begin
      r_current = read_reply.pop_front();
      r_beat = 0;
    end
    rvalid <= r_current != null;
    if (r_current != null) begin
      rid <= r_current.id;
      rdata <= r_current.data[r_beat*128 +: 128];
      rresp <= r_current.resp;
    end else begin
      rid <= '0;
      rdata <= '0;
      rresp <= '0;
    end
    rlast <= (r_current != null) && r_beat == 1;
  endtask

  task automatic reset_state();
    if (draw == null) draw = new(20);
    write_wait.delete();
    write_lines.delete();
    write_reply.delete();
    read_reply.delete();
    id_busy.delete();
    b_current = null;
    r_current = null;
    write_second = 1'b0;
    previous_aw_wait = 1'b0;
    previous_w_wait = 1'b0;
    previous_ar_wait = 1'b0;
    awready <= 1'b0;
    wready <= 1'b0;
    arready <= 1'b0;
    bvalid <= 1'b0;
    bid <= '0;
    bresp <= '0;
    rvalid <= 1'b0;
    rid <= '0;
    rdata <= '0;
    rresp <= '0;
    rlast <= 1'b0;
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_state();
    end else begin
      if (master_off)
        expect_true(!awvalid && !wvalid && !arvalid, "memory request while the DMA side is in reset or off");
      accept_requests();
      send_responses();
      awready <= (ready_percent >= 100) || draw.chance(ready_percent);
      wready <= (ready_percent >= 100) || draw.chance(ready_percent);
      arready <= (ready_percent >= 100) || draw.chance(ready_percent);
    end
  end

  function automatic bit idle();
    if (b_current != null || r_current != null) return 1'b0;
    return write_wait.size() == 0 && write_lines.size() == 0 && write_reply.size() == 0 && read_reply.size() == 0;
  endfunction

endmodule

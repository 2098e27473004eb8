// Core model: a data cache with real data, its write-back buffer and memory path, and the core-side rules
module core_model
  import fennel_pkg::*;
  import fennel_ref::*;
  import fennel_tb_pkg::*;
#(
  parameter int CORE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         channels_closed,

  input  logic         snp_valid,
  output logic         snp_ready,
  input  logic [2:0]   snp_type,
  input  logic [31:5]  snp_addr,
  input  logic [127:0] snp_data,
  input  logic [15:0]  snp_strb,
  input  logic         snp_last,

  output logic         rsp_valid,
  output logic [1:0]   rsp_resp,
  output logic [63:0]  rsp_data,
  output logic         rsp_last,

  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [2:0]   evt_type,
  output logic [31:5]  evt_addr,
  output logic [2:0]   evt_way,

  output logic         evt_done_valid,
  output logic         evt_done_type,
  output logic [31:5]  evt_done_addr,

  input  logic         ack_valid,
  input  logic         ack_cancel
);

  RandomStream draw;

  // settings, written by the tests
  int response_latency = 4;
  bit random_latency = 1'b0;
  int snoop_ready_percent = 100;
  int answer_gap_percent = 0;
  int event_gap_percent = 0;
  int fill_latency = 6;
  int writeback_latency = 6;
  bit random_activity = 1'b0;
  int activity_percent = 30;
  bit data_ways_only = 1'b0;
  longint stall_snoops_until = 0;
  bit store_after_close = 1'b0;
  bit event_stream = 1'b0;
  line_t stream_lines[$];
  int stream_next = 0;

  // counts for the end of a run
  int events_accepted = 0;
  int acks_received = 0;
  int cancels_received = 0;
  int holds_received = 0;
  int closes_received = 0;
  int answers_sent = 0;
  int stores_done = 0;
  int fills_done = 0;
  int writebacks_done = 0;
  int max_answer_delay = 0;
  int max_ack_delay = 0;

  // for directed cases: the first event taken since the test cleared it, message kinds seen for each line,
  // the cycle of each line's last acknowledgement, and a store right after each answer to READ
  longint event_taken = NEVER;
  bit [7:0] kinds_seen [line_t];
  longint acknowledged_at [line_t];
  bit store_after_answer = 1'b0;

  // ------------------------------------------------------------------
  // cache and write-back buffer

  bit [1:0] way_state [256][WAYS];
  bit way_dirty [256][WAYS];
  int way_busy [256][WAYS];
  bit way_filling [256][WAYS];
  line_t way_line [256][WAYS];
  bit [255:0] way_data [256][WAYS];
  bit held [line_t];

  class WriteBack;
    line_t line;
    bit [255:0] data;
    bit dropped;
    longint due;
    int way;
  endclass

  WriteBack write_backs[$];
  WriteBack writing[$];

  class CoreEvent;
    bit [2:0] kind;
    line_t line;
    int way;
    bit owned;
    WriteBack write_back;
    longint first_valid;
    longint accepted;
  endclass

  CoreEvent outgoing[$];
  CoreEvent presented;
  CoreEvent awaiting_ack[$];

  class Fill;
    line_t line;
    int way;
    bit owned;
    longint due;
  endclass

  Fill filling[$];
  int fills_outstanding = 0;
  int writebacks_outstanding = 0;

  typedef struct {
    bit kind;
    line_t line;
  } done_t;
  done_t done_queue[$];

  function automatic string name();
    return $sformatf("core %0d", CORE);
  endfunction

  function automatic int find_way(line_t line);
    for (int way = 0; way < WAYS; way++)
      if (way_state[line[7:0]][way] != TAG_INVALID && way_line[line[7:0]][way] == line) return way;
    return -1;
  endfunction

  function automatic WriteBack find_write_back(line_t line);
    foreach (write_backs[i])
      if (write_backs[i].line == line && !write_backs[i].dropped) return write_backs[i];
    return null;
  endfunction

  function automatic bit line_filling(line_t line);
    for (int way = 0; way < WAYS; way++)
      if (way_filling[line[7:0]][way] && way_line[line[7:0]][way] == line) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void refresh_directory(line_t line);
    int way = find_way(line);
    bit holds = (way >= 0) || (find_write_back(line) != null) || line_filling(line);
    bit owns = (way >= 0 && way_state[line[7:0]][way] == TAG_OWNED) || (find_write_back(line) != null);
    foreach (outgoing[i])
      if (outgoing[i].line == line && (outgoing[i].owned || outgoing[i].kind == EVT_UPGRADE)) owns = 1'b1;
    foreach (awaiting_ack[i])
      if (awaiting_ack[i].line == line && (awaiting_ack[i].owned || awaiting_ack[i].kind == EVT_UPGRADE)) owns = 1'b1;
    if (presented != null && presented.line == line && (presented.owned || presented.kind == EVT_UPGRADE)) owns = 1'b1;
    foreach (filling[i])
      if (filling[i].line == line && filling[i].owned) owns = 1'b1;
    set_holder(CORE, line, holds || owns, owns);
  endfunction

  function automatic bit holds_line(line_t line);
    return (find_way(line) >= 0) || (find_write_back(line) != null) || line_filling(line);
  endfunction

  // ------------------------------------------------------------------
  // actions, queued by the tests or by the random activity

  function automatic void queue_event(bit [2:0] kind, line_t line, int way, bit owned, WriteBack write_back);
    CoreEvent item = new;
    item.kind = kind;
    item.line = line;
    item.way = way;
    item.owned = owned;
    item.write_back = write_back;
    outgoing.push_back(item);
  endfunction

  // Empties a way: EVICT for a clean line, WRITEBACK for a dirty one.
  function automatic bit release_way(int set, int way);
    line_t line = way_line[set][way];
    if (way_state[set][way] == TAG_INVALID) return 1'b1;
    if (way_busy[set][way] != 0) return 1'b0;
    if (way_dirty[set][way]) begin
      WriteBack item;
      if (writebacks_outstanding >= PENDING_WRITEBACKS) return 1'b0;
      item = new;
      item.line = line;
      item.data = way_data[set][way];
      item.way = way;
      write_backs.push_back(item);
      writebacks_outstanding++;
      queue_event(EVT_WRITEBACK, line, way, 1'b0, item);
    end else begin
      queue_event(EVT_EVICT, line, way, 1'b0, null);
    end
    way_state[set][way] = TAG_INVALID;
    way_dirty[set][way] = 1'b0;
    way_busy[set][way]++;
    refresh_directory(line);
    return 1'b1;
  endfunction

  // A fill or upgrade of the line that is still on its way, which would make a second fill of one line.
  function automatic bit acquiring(line_t line);
    foreach (outgoing[i])
      if (outgoing[i].line == line && outgoing[i].kind inside {EVT_FILL_SHARED, EVT_FILL_OWNED, EVT_UPGRADE}) return 1'b1;
    foreach (awaiting_ack[i])
      if (awaiting_ack[i].line == line && awaiting_ack[i].kind inside {EVT_FILL_SHARED, EVT_FILL_OWNED, EVT_UPGRADE})
        return 1'b1;
    if (presented != null && presented.line == line && presented.kind inside {EVT_FILL_SHARED, EVT_FILL_OWNED, EVT_UPGRADE})
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit start_fill(line_t line, int way, bit owned);
    int set = line[7:0];
    if (holds_line(line) || acquiring(line) || fills_outstanding >= PENDING_FILLS) return 1'b0;
    if (owned && (other_holds(CORE, line) || way >= 4)) return 1'b0;
    if (!owned && other_owns(CORE, line)) return 1'b0;
    if (way_filling[set][way] || (way_busy[set][way] != 0 && way_state[set][way] != TAG_INVALID)) return 1'b0;
    if (!release_way(set, way)) return 1'b0;
    way_line[set][way] = line;
    way_filling[set][way] = 1'b1;
    way_busy[set][way]++;
    fills_outstanding++;
    queue_event(owned ? EVT_FILL_OWNED : EVT_FILL_SHARED, line, way, owned, null);
    refresh_directory(line);
    return 1'b1;
  endfunction

  function automatic bit start_upgrade(line_t line);
    int way = find_way(line);
    if (way < 0 || way >= 4) return 1'b0;
    if (way_busy[line[7:0]][way] != 0 || way_state[line[7:0]][way] != TAG_SHARED) return 1'b0;
    if (other_holds(CORE, line) || fills_outstanding >= PENDING_FILLS) return 1'b0;
    way_busy[line[7:0]][way]++;
    fills_outstanding++;
    queue_event(EVT_UPGRADE, line, way, 1'b1, null);
    refresh_directory(line);
    return 1'b1;
  endfunction

  function automatic bit start_eviction(line_t line);
    int way = find_way(line);
    if (way < 0) return 1'b0;
    return release_way(line[7:0], way);
  endfunction

  // The line must match the coherent value before we store, unless a DMA write holds it.
  function automatic bit store(line_t line, bit [255:0] bytes, bit [31:0] mask);
    int way = find_way(line);
    int set = line[7:0];
    if (way < 0 || way_state[set][way] != TAG_OWNED || way_busy[set][way] != 0 || held.exists(line)) return 1'b0;
    expect_true(way_data[set][way] == coherent_value(line),
      $sformatf("%s holds %s as %h before a store, but its value is %h", name(), line_name(line), way_data[set][way],
        coherent_value(line)));
    way_data[set][way] = merge(way_data[set][way], bytes, mask);
    way_dirty[set][way] = 1'b1;
    core_stored(line, way_data[set][way]);
    stores_done++;
    return 1'b1;
  endfunction

  function automatic void check_copy(line_t line);
    int way = find_way(line);
    if (way < 0 || held.exists(line) || way_busy[line[7:0]][way] != 0) return;
    expect_true(way_data[line[7:0]][way] == coherent_value(line),
      $sformatf("%s holds %s as %h, but its value is %h", name(), line_name(line), way_data[line[7:0]][way],
        coherent_value(line)));
  endfunction

  function automatic void random_action();
    line_t line = line_pool[draw.below(line_pool.size())];
    int choice = draw.below(100);
    bit owned = draw.chance(60);
    if (outgoing.size() >= 4) return;
    if (choice < 35) begin
      void'(start_fill(line, (owned || data_ways_only) ? draw.below(4) : draw.below(WAYS), owned));
    end else if (choice < 50) begin
      void'(start_upgrade(line));
    end else if (choice < 70) begin
      void'(start_eviction(line));
    end else if (choice < 95) begin
      void'(store(line, {draw.next(), draw.next(), draw.next(), draw.next()}, draw.next()));
    end else begin
      check_copy(line);
    end
  endfunction

  // Fills and evictions of the instruction ways, back to back, so that an event waits in every cycle.
  function automatic void stream_step();
    line_t line;
    if (stream_lines.size() == 0) return;
    line = stream_lines[stream_next % stream_lines.size()];
    stream_next++;
    if (find_way(line) >= 0) void'(start_eviction(line));
    else void'(start_fill(line, 4 + (stream_next % 2), 1'b0));
  endfunction

  // ------------------------------------------------------------------
  // snoops

  typedef struct {
    longint drive_at;
    bit [1:0] resp;
    bit [63:0] data;
    bit last;
  } beat_t;
  beat_t beats[$];

  typedef struct {
    line_t line;
    bit [2:0] kind;
    bit [1:0] resp;
    bit [255:0] data;
    longint accepted;
  } answer_t;
  answer_t answers[$];
  longint answer_end = 0;

  bit [2:0] message_type;
  line_t message_line;
  bit [127:0] message_low;
  bit [15:0] message_low_strb;
  bit message_second;

  // A message that needs an answer is taken only while the answer can still start within 16 cycles;
  // closing messages need no answer and are taken whenever the core is ready.
  logic ready_any;
  logic ready_answer;

  assign snp_ready = ready_any && (ready_answer || snp_type >= SNP_CLOSE_INVALIDATE);

  bit previous_snp_wait;
  longint request_taken_at = NEVER;
  bit [2:0] previous_snp_type;
  line_t previous_snp_addr;
  bit [127:0] previous_snp_data;
  bit [15:0] previous_snp_strb;
  bit previous_snp_last;

  function automatic void schedule_answer(bit [2:0] kind, line_t line, bit [1:0] resp, bit [255:0] data);
    int latency = random_latency ? draw.range(1, 16) : response_latency;
    longint start = cycle + latency - 1;
    answer_t answer;
    if (start <= answer_end) start = answer_end + 1;
    expect_true(start <= cycle + 15, $sformatf("%s: bench fault, answer to a snoop would start %0d cycles late",
      name(), start - cycle - 15));
    answer.line = line;
    answer.kind = kind;
    answer.resp = resp;
    answer.data = data;
    answer.accepted = cycle;
    answers.push_back(answer);
    if (start - cycle + 1 > max_answer_delay) max_answer_delay = int'(start - cycle + 1);
    for (int k = 0; k < ((resp == RSP_DATA) ? 4 : 1); k++) begin
      beat_t beat;
      beat.drive_at = start;
      beat.resp = resp;
      beat.data = (resp == RSP_DATA) ? data[k*64 +: 64] : 64'd0;
      beat.last = (resp != RSP_DATA) || (k == 3);
      beats.push_back(beat);
      answer_end = start;
      start++;
      if (answer_gap_percent != 0 && k < 3 && draw.chance(answer_gap_percent) && start - answer.accepted < 14) start++;
    end
  endfunction

  function automatic void answer_snoop(bit [2:0] kind, line_t line);
    int way = find_way(line);
    WriteBack buffered = find_write_back(line);
    bit in_cache = way >= 0;
    bit dirty = (in_cache && way_dirty[line[7:0]][way]) || buffered != null;
    bit [255:0] data = '0;
    bit [1:0] resp = RSP_MISS;
    if (buffered != null) data = buffered.data;
    else if (in_cache) data = way_data[line[7:0]][way];
    if (in_cache || buffered != null) resp = RSP_HIT;
    if (dirty && kind != SNP_HOLD) resp = RSP_DATA;
    schedule_answer(kind, line, resp, data);
  endfunction

  function automatic void close_line(bit [2:0] kind, line_t line, bit [255:0] data, bit [31:0] strobes);
    int way = find_way(line);
    if (kind == SNP_CLOSE_INVALIDATE) begin
      if (way >= 0) begin
        way_state[line[7:0]][way] = TAG_INVALID;
        way_dirty[line[7:0]][way] = 1'b0;
      end
      foreach (write_backs[i])
        if (write_backs[i].line == line) write_backs[i].dropped = 1'b1;
    end else if (kind == SNP_CLOSE_UPDATE) begin
      if (way >= 0) way_data[line[7:0]][way] = merge(way_data[line[7:0]][way], data, strobes);
      foreach (write_backs[i])
        if (write_backs[i].line == line && !write_backs[i].dropped)
          write_backs[i].data = merge(write_backs[i].data, data, strobes);
    end
    refresh_directory(line);
  endfunction

  function automatic void snoop_message(bit [2:0] kind, line_t line, bit [255:0] data, bit [31:0] strobes);
    snoop_accepted(CORE, kind, line, data, strobes);
    if (!kinds_seen.exists(line)) kinds_seen[line] = '0;
    kinds_seen[line][kind] = 1'b1;
    case (kind)
      SNP_READ: answer_snoop(kind, line);
      SNP_HOLD, SNP_HOLD_DATA: begin
        expect_true(!held.exists(line), $sformatf("%s: second hold of %s without a closing message", name(), line_name(line)));
        held[line] = 1'b1;
        holds_received++;
        answer_snoop(kind, line);
      end
      default: begin
        expect_true(held.exists(line), $sformatf("%s: closing message %0d for %s, which is not held", name(), kind,
          line_name(line)));
        held.delete(line);
        closes_received++;
        close_line(kind, line, data, strobes);
        if (store_after_close) void'(store(line, {draw.next(), draw.next(), draw.next(), draw.next()}, draw.next()));
      end
    endcase
  endfunction

  // A core that answers at the bound takes its next request four cycles after the last one. The block must not
  // put a closing message on the channel for that cycle, nor start a CLOSE_UPDATE in the cycle before it. A beat
  // that the core kept waiting may still stand there.
  function automatic void check_answer_slot();
    if (previous_snp_wait || !snp_valid || snp_type < SNP_CLOSE_INVALIDATE || message_second) return;
    if (request_taken_at == NEVER) return;
    expect_true(cycle != request_taken_at + 4, $sformatf("%s: closing message %0d for %s starts in the answer slot",
      name(), snp_type, line_name(snp_addr)));
    if (snp_type == SNP_CLOSE_UPDATE)
      expect_true(cycle != request_taken_at + 3, $sformatf("%s: CLOSE_UPDATE for %s starts the cycle before the answer slot",
        name(), line_name(snp_addr)));
  endfunction

  task automatic receive_snoop();
    check_answer_slot();
    if (snp_valid && snp_ready && snp_type < SNP_CLOSE_INVALIDATE) request_taken_at = cycle;
    if (previous_snp_wait)
      expect_true(snp_valid && snp_type == previous_snp_type && snp_addr == previous_snp_addr && snp_data == previous_snp_data
        && snp_strb == previous_snp_strb && snp_last == previous_snp_last,
        $sformatf("%s: snoop request changed or dropped before it was taken", name()));
    previous_snp_wait = snp_valid && !snp_ready;
    previous_snp_type = snp_type;
    previous_snp_addr = snp_addr;
    previous_snp_data = snp_data;
    previous_snp_strb = snp_strb;
    previous_snp_last = snp_last;
    if (!(snp_valid && snp_ready)) return;
    if (!message_second) begin
      expect_true(snp_type <= SNP_RELEASE, $sformatf("%s: snoop type %0d is not a message", name(), snp_type));
      if (snp_type == SNP_CLOSE_UPDATE) begin
        expect_true(!snp_last, $sformatf("%s: CLOSE_UPDATE with last set on its first beat", name()));
        message_type = snp_type;
        message_line = snp_addr;
        message_low = snp_data;
        message_low_strb = snp_strb;
        message_second = 1'b1;
      end else begin
        expect_true(snp_last, $sformatf("%s: one-beat snoop %0d without last", name(), snp_type));
        snoop_message(snp_type, snp_addr, {128'd0, snp_data}, {16'd0, snp_strb});
      end
    end else begin
      expect_true(snp_type == message_type && snp_addr == message_line && snp_last,
        $sformatf("%s: second beat of CLOSE_UPDATE differs in type, line or last", name()));
      message_second = 1'b0;
      snoop_message(message_type, message_line, {snp_data, message_low}, {snp_strb, message_low_strb});
    end
  endtask

  // ------------------------------------------------------------------
  // events

  task automatic receive_ack();
    CoreEvent item;
    bit expected;
    if (!ack_valid) return;
    acks_received++;
    if (awaiting_ack.size() == 0) begin
      fail($sformatf("%s: acknowledgement with no event waiting for one", name()));
      return;
    end
    item = awaiting_ack.pop_front();
    acknowledged_at[item.line] = cycle;
    if (cycle - item.accepted > max_ack_delay) max_ack_delay = int'(cycle - item.accepted);
    expected = cancel_expected(CORE, item.kind, item.line, item.first_valid);
    expect_true(ack_cancel == expected, $sformatf("%s: ack_cancel %0d on event %0d for %s, expected %0d", name(),
      ack_cancel, item.kind, line_name(item.line), expected));
    if (ack_cancel) cancels_received++;
    event_acknowledged(CORE, item.kind, item.line, item.way, ack_cancel);
    case (item.kind)
      EVT_FILL_SHARED, EVT_FILL_OWNED: begin
        Fill fill = new;
        fill.line = item.line;
        fill.way = item.way;
        fill.owned = item.owned;
        fill.due = cycle + fill_latency;
        filling.push_back(fill);
      end
      EVT_UPGRADE: begin
        int set = item.line[7:0];
        if (ack_cancel || way_state[set][item.way] != TAG_SHARED || way_line[set][item.way] != item.line) begin
          // the line was taken by CLOSE_INVALIDATE: start again from memory
          way_line[set][item.way] = item.line;
          way_filling[set][item.way] = 1'b1;
          queue_event(EVT_FILL_OWNED, item.line, item.way, 1'b1, null);
          outgoing.push_front(outgoing.pop_back());
        end else begin
          way_state[set][item.way] = TAG_OWNED;
          way_busy[set][item.way]--;
          fills_outstanding--;
        end
        refresh_directory(item.line);
      end
      EVT_EVICT: begin
        way_busy[item.line[7:0]][item.way]--;
      end
      default: begin
        way_busy[item.line[7:0]][item.way]--;
        if (ack_cancel) begin
          foreach (write_backs[i])
            if (write_backs[i] == item.write_back) write_backs.delete(i);
          writebacks_outstanding--;
        end else begin
          item.write_back.due = cycle + writeback_latency;
          writing.push_back(item.write_back);
        end
        refresh_directory(item.line);
      end
    endcase
  endtask

  // An event is presented only if it still matches the cache.
  function automatic bit still_valid(CoreEvent item);
    int set = item.line[7:0];
    if (item.kind == EVT_UPGRADE && !(way_state[set][item.way] == TAG_SHARED && way_line[set][item.way] == item.line)) begin
      // dropped by CLOSE_INVALIDATE while queued
      item.kind = EVT_FILL_OWNED;
      way_line[set][item.way] = item.line;
      way_filling[set][item.way] = 1'b1;
      return 1'b1;
    end
    if (item.kind == EVT_WRITEBACK && item.write_back.dropped) begin
      foreach (write_backs[i])
        if (write_backs[i] == item.write_back) write_backs.delete(i);
      writebacks_outstanding--;
      way_busy[set][item.way]--;
      refresh_directory(item.line);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic send_events();
    if (evt_valid && !evt_ready) return;
    if (evt_valid && evt_ready) begin
      events_accepted++;
      if (event_taken == NEVER) event_taken = cycle;
      presented.accepted = cycle;
      event_accepted(CORE, presented.kind, presented.line, presented.way);
      awaiting_ack.push_back(presented);
      presented = null;
    end
    while (outgoing.size() != 0 && (event_gap_percent == 0 || !draw.chance(event_gap_percent))) begin
      CoreEvent item = outgoing.pop_front();
      if (still_valid(item)) begin
        presented = item;
        item.first_valid = cycle + 1;
        evt_valid <= 1'b1;
        evt_type <= item.kind;
        evt_addr <= item.line;
        evt_way <= 3'(item.way);
        return;
      end
    end
    evt_valid <= 1'b0;
  endtask

  task automatic progress_memory();
    while (filling.size() != 0 && filling[0].due <= cycle) begin
      Fill fill = filling.pop_front();
      int set = fill.line[7:0];
      bit [255:0] data = memory_line(fill.line);
      expect_true(data == coherent_value(fill.line), $sformatf("%s filled %s from memory as %h, but its value is %h",
        name(), line_name(fill.line), data, coherent_value(fill.line)));
      way_state[set][fill.way] = fill.owned ? TAG_OWNED : TAG_SHARED;
      way_dirty[set][fill.way] = 1'b0;
      way_data[set][fill.way] = data;
      way_line[set][fill.way] = fill.line;
      way_filling[set][fill.way] = 1'b0;
      way_busy[set][fill.way]--;
      fills_outstanding--;
      fills_done++;
      done_queue.push_back('{DONE_FILL, fill.line});
      refresh_directory(fill.line);
    end
    while (writing.size() != 0 && writing[0].due <= cycle) begin
      WriteBack item = writing.pop_front();
      expect_true(!item.dropped && item.data == coherent_value(item.line),
        $sformatf("%s writes back %s as %h, but its value is %h", name(), line_name(item.line), item.data,
          coherent_value(item.line)));
      memory_write(item.line, item.data, '1);
      foreach (write_backs[i])
        if (write_backs[i] == item) write_backs.delete(i);
      writebacks_outstanding--;
      writebacks_done++;
      done_queue.push_back('{DONE_WRITEBACK, item.line});
      refresh_directory(item.line);
    end
  endtask

  task automatic send_done();
    if (evt_done_valid) event_completed(CORE, evt_done_addr);
    if (done_queue.size() != 0) begin
      done_t item = done_queue.pop_front();
      evt_done_valid <= 1'b1;
      evt_done_type <= item.kind;
      evt_done_addr <= item.line;
    end else begin
      evt_done_valid <= 1'b0;
    end
  endtask

  task automatic send_answers();
    if (rsp_valid && rsp_last) begin
      answer_t answer = answers.pop_front();
      snoop_answered(CORE, answer.kind, answer.line, answer.resp, answer.data);
      if (store_after_answer && answer.kind == SNP_READ)
        void'(store(answer.line, {draw.next(), draw.next(), draw.next(), draw.next()}, 32'hffff_0000));
      answers_sent++;
    end
    if (beats.size() != 0 && beats[0].drive_at <= cycle) begin
      beat_t beat = beats.pop_front();
      rsp_valid <= 1'b1;
      rsp_resp <= beat.resp;
      rsp_data <= beat.data;
      rsp_last <= beat.last;
    end else begin
      rsp_valid <= 1'b0;
      rsp_resp <= '0;
      rsp_data <= '0;
      rsp_last <= 1'b0;
    end
  endtask

  task automatic reset_state();
    if (draw == null) draw = new(1 + CORE);
    for (int set = 0; set < 256; set++)
      for (int way = 0; way < WAYS; way++) begin
        if (way_state[set][way] != TAG_INVALID || way_busy[set][way] != 0) set_holder(CORE, way_line[set][way], 1'b0, 1'b0);
        way_state[set][way] = TAG_INVALID;
        way_dirty[set][way] = 1'b0;
        way_busy[set][way] = 0;
        way_filling[set][way] = 1'b0;
      end
    foreach (write_backs[i]) set_holder(CORE, write_backs[i].line, 1'b0, 1'b0);
    held.delete();
    write_backs.delete();
    writing.delete();
    outgoing.delete();
    awaiting_ack.delete();
    filling.delete();
    done_queue.delete();
    beats.delete();
    answers.delete();
    presented = null;
    fills_outstanding = 0;
    writebacks_outstanding = 0;
    events_accepted = 0;
    acks_received = 0;
    holds_received = 0;
    closes_received = 0;
    answer_end = 0;
    message_second = 1'b0;
    previous_snp_wait = 1'b0;
    request_taken_at = NEVER;
    ready_any <= 1'b0;
    ready_answer <= 1'b0;
    rsp_valid <= 1'b0;
    rsp_resp <= '0;
    rsp_data <= '0;
    rsp_last <= 1'b0;
    evt_valid <= 1'b0;
    evt_type <= '0;
    evt_addr <= '0;
    evt_way <= '0;
    evt_done_valid <= 1'b0;
    evt_done_type <= 1'b0;
    evt_done_addr <= '0;
  endtask

  initial begin
    for (int set = 0; set < 256; set++)
      for (int way = 0; way < WAYS; way++) begin
        way_state[set][way] = TAG_INVALID;
        way_busy[set][way] = 0;
        way_filling[set][way] = 1'b0;
        way_line[set][way] = '0;
      end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_state();
    end else begin
      if (channels_closed)
        expect_true(!snp_valid && !ack_valid && !evt_ready,
          $sformatf("%s: snoop, acknowledgement or event ready while the block is in reset or clearing its tags", name()));
      receive_ack();
      receive_snoop();
      send_events();
      progress_memory();
      send_done();
      send_answers();
      ready_any <= (cycle >= stall_snoops_until) && (snoop_ready_percent >= 100 || draw.chance(snoop_ready_percent));
      ready_answer <= answer_end <= cycle + 15;
    end
  end

  // The core's own choices are made at the falling edge, apart from the channels, so that they do not
  // depend on the order in which the models run at the rising edge.
  always @(negedge clk) begin
    if (rst_n) begin
      if (random_activity && draw.chance(activity_percent)) random_action();
      if (event_stream && outgoing.size() < 2) stream_step();
    end
  end

  // ------------------------------------------------------------------
  // for the tests

  function automatic bit idle();
    if (presented != null) return 1'b0;
    return outgoing.size() == 0 && awaiting_ack.size() == 0 && filling.size() == 0 && writing.size() == 0
        && done_queue.size() == 0 && beats.size() == 0 && !evt_done_valid;
  endfunction

  // What the core still waits for, for the drain message.
  function automatic string describe();
    string text = $sformatf("core %0d:", CORE);
    if (presented != null)
      text = {text, $sformatf(" event %0d for %s way %0d offered", presented.kind, line_name(presented.line), presented.way)};
    if (outgoing.size() != 0) text = {text, $sformatf(" %0d events queued", outgoing.size())};
    foreach (awaiting_ack[i])
      text = {text, $sformatf(" event %0d for %s awaits its ack", awaiting_ack[i].kind, line_name(awaiting_ack[i].line))};
    if (filling.size() != 0 || writing.size() != 0)
      text = {text, $sformatf(" %0d fills and %0d write-backs in memory", filling.size(), writing.size())};
    return text;
  endfunction

  function automatic bit holds_dirty(line_t line);
    int way = find_way(line);
    return (way >= 0 && way_dirty[line[7:0]][way]) || find_write_back(line) != null;
  endfunction

  function automatic int dirty_lines();
    int count = 0;
    for (int set = 0; set < 256; set++)
      for (int way = 0; way < WAYS; way++)
        if (way_state[set][way] != TAG_INVALID && way_dirty[set][way]) count++;
    return count;
  endfunction

  // End of a run: every line that the core holds must have the coherent value.
  function automatic void final_check();
    expect_true(idle(), $sformatf("%s still has events or fills in flight", name()));
    expect_true(held.size() == 0, $sformatf("%s: %0d lines still held without a closing message", name(), held.size()));
    expect_true(acks_received == events_accepted, $sformatf("%s: %0d events but %0d acknowledgements", name(),
      events_accepted, acks_received));
    expect_true(holds_received == closes_received, $sformatf("%s: %0d holds but %0d closing messages", name(),
      holds_received, closes_received));
    for (int set = 0; set < 256; set++)
      for (int way = 0; way < WAYS; way++)
        if (way_state[set][way] != TAG_INVALID)
          expect_true(way_data[set][way] == coherent_value(way_line[set][way]),
            $sformatf("%s ends with %s as %h, but its value is %h", name(), line_name(way_line[set][way]),
              way_data[set][way], coherent_value(way_line[set][way])));
  endfunction

endmodule

// Fennel-SCU reference model
package fennel_ref;
  import fennel_pkg::*;

  typedef bit [26:0] line_t;

  localparam longint NEVER = -64'sd1;
  localparam int VERSIONS_KEPT = 24;
  localparam int TAG_HISTORY_KEPT = 8;

  // bench time and verdict
  longint cycle;
  int unsigned failures;
  string first_failure;
  int unsigned checks;

  function automatic void fail(string message);
    if (failures == 0) first_failure = message;
    failures++;
    if (failures <= 20) $display("MISMATCH [cycle %0d] %s", cycle, message);
  endfunction

  function automatic void expect_true(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // +trace=LINE prints every event of one line, for triage
  bit tracing;
  bit tracing_all;
  bit [26:0] traced_line;

  function automatic void trace(bit [26:0] line, string message);
    if (tracing_all || (tracing && line == traced_line))
      $display("trace [cycle %0d] %s: %s", cycle, line_name(line), message);
  endfunction

  // ------------------------------------------------------------------
  // system memory

  bit [255:0] memory [line_t];

  function automatic bit [255:0] initial_line(line_t line);
    bit [255:0] value;
    bit [63:0] state;
    state = {37'd0, line} * 64'h9E37_79B9_7F4A_7C15 + 64'h632B_E59B_D9B4_E019;
    for (int i = 0; i < 4; i++) begin
      state = state ^ (state >> 29);
      state = state * 64'hBF58_476D_1CE4_E5B9;
      state = state ^ (state >> 32);
      value[i*64 +: 64] = state;
    end
    return value;
  endfunction

  function automatic bit [255:0] memory_line(line_t line);
    if (memory.exists(line)) return memory[line];
    return initial_line(line);
  endfunction

  function automatic bit [255:0] merge(bit [255:0] base, bit [255:0] bytes, bit [31:0] mask);
    bit [255:0] result = base;
    for (int b = 0; b < 32; b++)
      if (mask[b]) result[b*8 +: 8] = bytes[b*8 +: 8];
    return result;
  endfunction

  function automatic bit [255:0] byte_mask_bits(bit [31:0] mask);
    bit [255:0] bits = '0;
    for (int b = 0; b < 32; b++)
      if (mask[b]) bits[b*8 +: 8] = 8'hff;
    return bits;
  endfunction

  function automatic void memory_write(line_t line, bit [255:0] data, bit [31:0] mask);
    memory[line] = merge(memory_line(line), data, mask);
  endfunction

  // ------------------------------------------------------------------
  // DMA bursts and their line operations

  typedef class DmaOp;
  typedef class Episode;

  class DmaBurst;
    int port;
    bit write;
    bit [3:0] id;
    bit [31:0] addr;
    bit [7:0] len;
    bit [2:0] size;
    bit [1:0] kind;
    bit lock;
    bit [63:0] wdata[$];
    bit [7:0] wstrb[$];
    DmaOp ops[$];
    int beat_op[$];
    bit beat_ends_op[$];
    bit [31:0] beat_address[$];
    bit [7:0] beat_lanes[$];
    longint accepted;
    int beats_returned;
    bit answered;
    longint finished = NEVER;
    longint data_sent = NEVER;
  endclass

  class DmaOp;
    DmaBurst burst;
    int port;
    bit write;
    line_t line;
    bit [31:0] mask;
    bit [255:0] data;
    longint accepted;
    longint served;
    bit matched;
    bit resp_valid;
    bit [1:0] resp;
    bit done;
    bit [255:0] read_data;
    bit [31:0] read_mask;
    bit [1:0] read_resp;
    bit read_resp_mixed;
    Episode candidates[$];
    Episode kept[$];
    int choice;
    longint order_number;
    bit close_seen;
    bit [2:0] close_kind;
  endclass

  function automatic bit [31:0] burst_beat_address(DmaBurst burst, int beat);
    int unsigned bytes = 1 << burst.size;
    bit [31:0] aligned = (burst.addr / bytes) * bytes;
    int unsigned total;
    bit [31:0] lower;
    case (burst.kind)
      2'b00: return burst.addr;
      2'b10: begin
        total = bytes * (int'(burst.len) + 1);
        lower = (burst.addr / total) * total;
        return lower + ((burst.addr - lower + beat * bytes) % total);
      end
      default: return (beat == 0) ? burst.addr : aligned + beat * bytes;
    endcase
  endfunction

  function automatic bit [7:0] address_lanes(bit [31:0] address, bit [2:0] size);
    int unsigned bytes = 1 << size;
    int unsigned first = address[2:0];
    int unsigned container = (address[2:0] / bytes) * bytes;
    bit [7:0] lanes = '0;
    for (int lane = 0; lane < 8; lane++)
      if (lane >= first && lane < container + bytes) lanes[lane] = 1'b1;
    return lanes;
  endfunction

  // One operation for each line that the burst touches, or one for each beat of a FIXED burst.
  function automatic void build_ops(DmaBurst burst);
    int op_of_line [line_t];
    for (int beat = 0; beat <= burst.len; beat++) begin
      bit [31:0] address = burst_beat_address(burst, beat);
      bit [7:0] lanes = address_lanes(address, burst.size);
      line_t line = address[31:5];
      int index;
      if (burst.kind != 2'b00 && op_of_line.exists(line)) begin
        index = op_of_line[line];
      end else begin
        DmaOp op = new;
        op.burst = burst;
        op.port = burst.port;
        op.write = burst.write;
        op.line = line;
        op.accepted = NEVER;
        op.served = NEVER;
        index = burst.ops.size();
        burst.ops.push_back(op);
        op_of_line[line] = index;
      end
      burst.beat_op.push_back(index);
      burst.beat_address.push_back(address);
      burst.beat_lanes.push_back(lanes);
      if (burst.write) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (lanes[lane] && burst.wstrb[beat][lane]) begin
            int offset = int'(address[4:3]) * 8 + lane;
            burst.ops[index].mask[offset] = 1'b1;
            burst.ops[index].data[offset*8 +: 8] = burst.wdata[beat][lane*8 +: 8];
          end
        end
      end
    end
    for (int beat = 0; beat <= burst.len; beat++) begin
      bit last = 1'b1;
      for (int later = beat + 1; later <= burst.len; later++)
        if (burst.beat_op[later] == burst.beat_op[beat]) last = 1'b0;
      burst.beat_ends_op.push_back(last);
    end
  endfunction

  // ------------------------------------------------------------------
  // snoop modes of the ports, as set through CTRL

  class ModeChange;
    longint from;
    longint settle;
    bit [3:0] previous;
    bit [3:0] value;
  endclass

  ModeChange mode_changes[$];
  bit [3:0] mode_setting;

  function automatic void mode_change(bit [3:0] value, longint from, longint settle);
    ModeChange change = new;
    change.from = from;
    change.settle = settle;
    change.previous = mode_setting;
    change.value = value;
    mode_setting = value;
    mode_changes.push_back(change);
  endfunction

  // bit 0: invalidate mode possible, bit 1: update mode possible
  function automatic bit [1:0] allowed_modes(int port, longint from, longint settle);
    bit [3:0] settled = '0;
    bit [1:0] allowed = '0;
    foreach (mode_changes[i])
      if (mode_changes[i].settle < from) settled = mode_changes[i].value;
    allowed[settled[port]] = 1'b1;
    foreach (mode_changes[i]) begin
      if (mode_changes[i].from <= settle && mode_changes[i].settle >= from) begin
        allowed[mode_changes[i].previous[port]] = 1'b1;
        allowed[mode_changes[i].value[port]] = 1'b1;
      end
    end
    return allowed;
  endfunction

  // ------------------------------------------------------------------
  // duplicate tags as the cores' events write them

  class TagWay;
    bit [20:0] value[$];
    longint from_handshake[$];
    longint from_ack[$];
    bit trimmed;
    bit [20:0] next[$];
    longint next_handshake[$];
  endclass

  TagWay tags [CORES][256][WAYS];

  function automatic bit [20:0] tag_entry(line_t line, bit [1:0] state);
    return {state, line[26:8]};
  endfunction

  function automatic bit tag_matches(bit [20:0] entry, line_t line, bit owned);
    if (entry[18:0] != line[26:8]) return 1'b0;
    if (owned) return entry[20:19] == TAG_OWNED;
    return entry[20:19] != TAG_INVALID;
  endfunction

  function automatic void tags_clear(longint at);
    for (int core = 0; core < CORES; core++)
      for (int set = 0; set < 256; set++)
        for (int way = 0; way < WAYS; way++) begin
          TagWay entry = new;
          entry.value.push_back('0);
          entry.from_handshake.push_back(at);
          entry.from_ack.push_back(at);
          tags[core][set][way] = entry;
        end
  endfunction

  // Whether a way may have matched at some time in [from, settle].
  function automatic bit way_possible(TagWay entry, line_t line, bit owned, longint from, longint settle);
    int count = entry.value.size();
    if (entry.trimmed && entry.from_handshake[0] > from) return 1'b1;
    for (int k = 0; k < count; k++) begin
      bit reaches = (k == count - 1) || (entry.from_ack[k+1] >= from);
      if (entry.from_handshake[k] <= settle && reaches && tag_matches(entry.value[k], line, owned)) return 1'b1;
    end
    foreach (entry.next[k])
      if (entry.next_handshake[k] <= settle && tag_matches(entry.next[k], line, owned)) return 1'b1;
    return 1'b0;
  endfunction

  // Whether a way matched at every time in [from, settle].
  function automatic bit way_certain(TagWay entry, line_t line, bit owned, longint from, longint settle);
    int count = entry.value.size();
    if (entry.next.size() != 0) return 1'b0;
    if (!tag_matches(entry.value[count-1], line, owned)) return 1'b0;
    return entry.from_ack[count-1] < from;
  endfunction

  function automatic bit core_possible(int core, line_t line, bit owned, longint from, longint settle);
    for (int way = 0; way < WAYS; way++)
      if (way_possible(tags[core][line[7:0]][way], line, owned, from, settle)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit core_certain(int core, line_t line, bit owned, longint from, longint settle);
    for (int way = 0; way < WAYS; way++)
      if (way_certain(tags[core][line[7:0]][way], line, owned, from, settle)) return 1'b1;
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // what each line is doing

  // One DMA line operation as seen at the ports of the block. A line has at most one write in flight, and at
  // most one read that has not yet taken its data. A read has its line once its data is in and every core that it
  // snooped has answered. An operation behind a read may start from then on, so reads that still return R beats
  // can stay open beside it.
  class Episode;
    bit open;
    longint start;
    longint from;
    bit data_taken;
    bit [CORES-1:0] snooped;
    bit [2:0] snoop_type [CORES];
    bit [CORES-1:0] answered;
    bit [1:0] answer [CORES];
    bit [255:0] answer_data [CORES];
    bit memory_access;
    bit memory_done;
    bit [255:0] memory_data;
    bit [1:0] memory_resp;
    bit [CORES-1:0] closed;
    DmaOp op;
  endclass

  class LineState;
    line_t line;
    bit [255:0] value[$];
    longint since[$];
    DmaOp pending[$];
    bit memory_busy;
    Episode reads[$];
    DmaOp returned[$];
    DmaOp served_writes[$];
    longint bound_after [4];
    Episode write;
    longint released;
    bit core_pending [CORES];
    longint close_invalidate_at [CORES];
  endclass

  LineState lines [line_t];

  function automatic LineState line_state(line_t line);
    if (!lines.exists(line)) begin
      LineState state = new;
      state.line = line;
      state.value.push_back(memory_line(line));
      state.since.push_back(0);
      state.released = 0;
      state.write = new;
      for (int port = 0; port < 4; port++) state.bound_after[port] = NEVER;
      for (int core = 0; core < CORES; core++) state.close_invalidate_at[core] = NEVER;
      lines[line] = state;
    end
    return lines[line];
  endfunction

  function automatic bit [255:0] coherent_value(line_t line);
    LineState state = line_state(line);
    return state.value[state.value.size()-1];
  endfunction

  function automatic void set_coherent_value(LineState state, bit [255:0] value);
    longint oldest = cycle;
    foreach (state.pending[i])
      if (!state.pending[i].write && state.pending[i].accepted < oldest) oldest = state.pending[i].accepted;
    state.value.push_back(value);
    state.since.push_back(cycle);
    while (state.value.size() > 2 && state.since[1] <= oldest) begin
      void'(state.value.pop_front());
      void'(state.since.pop_front());
    end
    if (state.value.size() > VERSIONS_KEPT) begin
      void'(state.value.pop_front());
      void'(state.since.pop_front());
    end
  endfunction

  // A read may return any version of the line that was current at some time in [from, settle].
  function automatic bit value_seen(LineState state, bit [255:0] data, bit [31:0] mask, longint from, longint settle);
    bit [255:0] bits = byte_mask_bits(mask);
    int count = state.value.size();
    for (int k = 0; k < count; k++) begin
      bit reaches = (k == count - 1) || (state.since[k+1] >= from);
      if (state.since[k] <= settle && reaches && ((state.value[k] ^ data) & bits) == '0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // An operation is looked up no earlier than its oldest waiting operation was accepted, nor before the
  // operation ahead of it let it go. A write lets it go when it retires, and a read once it has its line, which
  // can be well before its port takes the last R beat.
  function automatic longint window_start(LineState state);
    longint from = cycle;
    foreach (state.pending[i])
      if (state.pending[i].accepted < from) from = state.pending[i].accepted;
    return (state.released > from) ? state.released : from;
  endfunction

  function automatic string line_name(line_t line);
    return $sformatf("line %08h", {line, 5'd0});
  endfunction

  function automatic void open_episode(LineState state, Episode episode);
    episode.open = 1'b1;
    episode.start = cycle;
    episode.from = window_start(state);
    episode.data_taken = 1'b0;
    episode.snooped = '0;
    episode.answered = '0;
    episode.closed = '0;
    episode.memory_access = 1'b0;
    episode.memory_done = 1'b0;
    episode.op = null;
  endfunction

  function automatic void remove_pending(LineState state, DmaOp op);
    foreach (state.pending[i]) begin
      if (state.pending[i] == op) begin
        state.pending.delete(i);
        return;
      end
    end
  endfunction

  function automatic void close_episode(LineState state, Episode episode);
    if (episode.op != null) begin
      episode.op.done = 1'b1;
      remove_pending(state, episode.op);
      if (episode.op.write) state.served_writes.push_back(episode.op);
    end
    episode.open = 1'b0;
    episode.op = null;
    foreach (state.reads[i]) begin
      if (state.reads[i] == episode) begin
        state.reads.delete(i);
        break;
      end
    end
    state.released = cycle;
  endfunction

  // The table copies a core's line into the slot only once every snooped core has answered.
  function automatic bit has_line(Episode episode);
    return episode.data_taken && episode.answered == episode.snooped;
  endfunction

  function automatic void take_read_data(LineState state, Episode episode);
    episode.data_taken = 1'b1;
    if (has_line(episode)) state.released = cycle;
  endfunction

  // The read that has not taken its data yet; there is at most one.
  function automatic Episode current_read(LineState state);
    foreach (state.reads[i])
      if (!state.reads[i].data_taken) return state.reads[i];
    return null;
  endfunction

  function automatic bit reads_have_lines(LineState state);
    foreach (state.reads[i])
      if (!has_line(state.reads[i])) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_not_pending(LineState state, string what);
    for (int core = 0; core < CORES; core++)
      expect_true(!state.core_pending[core],
        $sformatf("%s while core %0d's fill or write-back of the line is pending", what, core));
  endfunction

  // A read starts only while no write of the line has reached memory, and once the reads ahead have their lines.
  function automatic Episode start_read(LineState state, string where);
    Episode episode = current_read(state);
    if (episode != null) return episode;
    expect_true(!(state.write.open && state.write.memory_access),
      $sformatf("%s while a write of the line is past its memory write", where));
    expect_true(reads_have_lines(state), $sformatf("%s while a read of the line has not taken its line", where));
    episode = new;
    open_episode(state, episode);
    state.reads.push_back(episode);
    return episode;
  endfunction

  // A read placed ahead of a write that waits for W data can follow the write's lookup, so the write may hold
  // cores before that read has its line. Its memory write still waits for the read.
  function automatic void start_write(LineState state);
    if (state.write.open) return;
    open_episode(state, state.write);
  endfunction

  // ------------------------------------------------------------------
  // DMA ports

  longint op_sequence = 0;

  function automatic void op_accepted(DmaOp op);
    LineState state = line_state(op.line);
    op.order_number = op_sequence++;
    trace(op.line, $sformatf("port %0d %s accepted, burst %08h len %0d size %0d type %0d, mask %h data %h", op.port, op.write ? "write" : "read", op.burst.addr, op.burst.len, op.burst.size, op.burst.kind, op.mask, op.data));
    op.accepted = cycle;
    state.pending.push_back(op);
  endfunction

  function automatic bit older_unmatched(LineState state, DmaOp op);
    foreach (state.pending[i]) begin
      if (state.pending[i] == op) return 1'b0;
      if (state.pending[i].port == op.port && state.pending[i].write == op.write && !state.pending[i].matched
          && !(op.write && state.pending[i].mask == '0))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The data and response that a read episode returns.
  function automatic bit read_expectation(Episode episode, output bit [255:0] expected, output bit [1:0] resp);
    for (int core = 0; core < CORES; core++) begin
      if (episode.answered[core] && episode.answer[core] == RSP_DATA) begin
        expected = episode.answer_data[core];
        resp = AXI_OKAY;
        return 1'b1;
      end
    end
    expected = episode.memory_data;
    resp = episode.memory_resp;
    return episode.memory_done;
  endfunction

  function automatic bit read_matches(DmaOp op, Episode episode);
    bit [255:0] expected;
    bit [1:0] resp;
    if (!episode.data_taken || !read_expectation(episode, expected, resp)) return 1'b0;
    if (op.read_resp_mixed || op.read_resp != resp) return 1'b0;
    return resp != AXI_OKAY || ((op.read_data ^ expected) & byte_mask_bits(op.read_mask)) == '0;
  endfunction

  // A write with no strobe set looks like any other such write at the memory master, and only its closing
  // message, which follows the port's mode, tells it apart. The model lets these writes go in any order. Where a
  // closing does not fit the mode of the write it was matched with, or a burst's B finds one of its writes not
  // retired, the model exchanges that write with a like one that could have been served in its place.
  function automatic bit same_effect(DmaOp first, DmaOp second);
    return first.mask == '0 && second.mask == '0;
  endfunction

  function automatic bit closing_fits(DmaOp op, longint start, bit [2:0] kind);
    bit [1:0] modes = allowed_modes(op.port, op.accepted, start);
    case (kind)
      SNP_CLOSE_INVALIDATE: return modes[0];
      SNP_CLOSE_UPDATE: return modes[1];
      default: return 1'b1;
    endcase
  endfunction

  // Whether op could have been served where place was, under the closing that place's episode has sent so far.
  function automatic bit fits_place(DmaOp op, DmaOp place);
    if (!same_effect(op, place)) return 1'b0;
    if (!place.matched) return 1'b1;
    if (op.accepted > place.served) return 1'b0;
    return !place.close_seen || closing_fits(op, place.served, place.close_kind);
  endfunction

  function automatic void insert_pending(LineState state, DmaOp op);
    int index = 0;
    while (index < state.pending.size() && state.pending[index].order_number < op.order_number) index++;
    state.pending.insert(index, op);
  endfunction

  // trade episode, response, retirement and closing
  function automatic void exchange(LineState state, DmaOp first, DmaOp second);
    bit matched = first.matched;
    longint served = first.served;
    bit resp_valid = first.resp_valid;
    bit [1:0] resp = first.resp;
    bit done = first.done;
    bit close_seen = first.close_seen;
    bit [2:0] close_kind = first.close_kind;

    first.matched = second.matched;
    first.served = second.served;
    first.resp_valid = second.resp_valid;
    first.resp = second.resp;
    first.done = second.done;
    first.close_seen = second.close_seen;
    first.close_kind = second.close_kind;
    second.matched = matched;
    second.served = served;
    second.resp_valid = resp_valid;
    second.resp = resp;
    second.done = done;
    second.close_seen = close_seen;
    second.close_kind = close_kind;

    if (state.write.op == first) state.write.op = second;
    else if (state.write.op == second) state.write.op = first;
    foreach (state.served_writes[i]) begin
      if (state.served_writes[i] == first) state.served_writes[i] = second;
      else if (state.served_writes[i] == second) state.served_writes[i] = first;
    end
    if (first.done != second.done) begin
      remove_pending(state, first.done ? first : second);
      insert_pending(state, first.done ? second : first);
    end
  endfunction

  // Called at a burst's B for a write of it that has not retired. A like write of a burst not yet answered may
  // have retired in its place.
  function automatic bit swap_in(LineState state, DmaOp op);
    DmaOp other;
    foreach (state.served_writes[i]) begin
      DmaOp candidate = state.served_writes[i];
      if (other == null && candidate.burst != op.burst && !candidate.burst.answered && fits_place(op, candidate)
          && fits_place(candidate, op))
        other = candidate;
    end
    if (other == null) return 1'b0;
    trace(op.line, $sformatf("port %0d write without strobes takes the place of one of port %0d", op.port, other.port));
    exchange(state, op, other);
    return 1'b1;
  endfunction

  // Called where a burst's BRESP disagrees with the responses of its writes. A like write of a burst not yet
  // answered may have taken the memory write, and its response, that this burst's write was matched with.
  function automatic bit swap_for_response(LineState state, DmaOp op, bit error);
    DmaOp other;
    foreach (state.served_writes[i]) begin
      DmaOp candidate = state.served_writes[i];
      if (other == null && candidate.burst != op.burst && !candidate.burst.answered && candidate.done
          && candidate.resp_valid && ((candidate.resp == AXI_SLVERR) == error) && fits_place(op, candidate)
          && fits_place(candidate, op))
        other = candidate;
    end
    if (other == null) return 1'b0;
    trace(op.line, $sformatf("port %0d write without strobes takes the response of one of port %0d", op.port,
      other.port));
    exchange(state, op, other);
    return 1'b1;
  endfunction

  // Called where a closing message does not fit the mode of the write that its episode was matched with. The
  // table may have served another like write there, either one still waiting or one already retired.
  function automatic bit swap_for_closing(LineState state, DmaOp op, bit [2:0] kind);
    DmaOp other;
    foreach (state.pending[i]) begin
      DmaOp candidate = state.pending[i];
      if (other == null && candidate.write && !candidate.matched && !older_unmatched(state, candidate)
          && fits_place(candidate, op) && closing_fits(candidate, op.served, kind))
        other = candidate;
    end
    foreach (state.served_writes[i]) begin
      DmaOp candidate = state.served_writes[i];
      if (other == null && !candidate.burst.answered && fits_place(candidate, op) && fits_place(op, candidate)
          && closing_fits(candidate, op.served, kind))
        other = candidate;
    end
    if (other == null) return 1'b0;
    trace(op.line, $sformatf("port %0d write without strobes takes the closing in place of one of port %0d",
      other.port, op.port));
    exchange(state, op, other);
    return 1'b1;
  endfunction

  // Whether every returned read can be given its own episode, each port's reads in that port's order. The
  // search backtracks over the candidates that each read matched when it returned.
  function automatic bit pair_reads(LineState state);
    int count = state.returned.size();
    int k = 0;
    foreach (state.returned[i]) state.returned[i].choice = -1;
    while (k >= 0 && k < count) begin
      DmaOp op = state.returned[k];
      int next = op.choice + 1;
      bit found = 1'b0;
      while (!found && next < op.candidates.size()) begin
        Episode episode = op.candidates[next];
        bit usable = 1'b1;
        for (int j = 0; j < k; j++) begin
          Episode taken = state.returned[j].candidates[state.returned[j].choice];
          if (taken == episode) usable = 1'b0;
          if (state.returned[j].port == op.port && taken.start >= episode.start) usable = 1'b0;
        end
        if (usable) found = 1'b1;
        else next++;
      end
      if (found) begin
        op.choice = next;
        k++;
      end else begin
        op.choice = -1;
        k--;
      end
    end
    return k == count;
  endfunction

  // Once as many reads have returned as episodes have their data, the pairing is fixed.
  function automatic void settle_reads(LineState state);
    int with_data = 0;
    foreach (state.reads[i])
      if (state.reads[i].data_taken) with_data++;
    if (with_data != state.returned.size()) return;
    foreach (state.returned[k]) begin
      DmaOp op = state.returned[k];
      Episode episode = op.candidates[op.choice];
      episode.op = op;
      episode.open = 1'b0;
      op.served = episode.start;
      if (episode.start > state.bound_after[op.port]) state.bound_after[op.port] = episode.start;
      foreach (state.reads[i]) begin
        if (state.reads[i] == episode) begin
          state.reads.delete(i);
          break;
        end
      end
      op.candidates.delete();
    end
    state.returned.delete();
  endfunction

  // Called at the handshake of the last R beat of a read operation. Reads of one line that have their data
  // may return at different ports in any order, so each returned read keeps every episode that it matches,
  // and the reads must pair off with distinct episodes.
  function automatic void read_op_returned(DmaOp op);
    LineState state = line_state(op.line);
    Episode first;
    bit [255:0] expected;
    bit [1:0] expected_resp;
    string where = $sformatf("port %0d read of %s", op.port, line_name(op.line));
    trace(op.line, $sformatf("port %0d read returned %h under %h, resp %0d", op.port, op.read_data, op.read_mask, op.read_resp));
    op.done = 1'b1;
    remove_pending(state, op);
    op.candidates.delete();
    foreach (state.reads[i]) begin
      Episode episode = state.reads[i];
      if (!episode.data_taken || episode.start <= state.bound_after[op.port]) continue;
      if (first == null) first = episode;
      if (read_matches(op, episode) && episode.answered == episode.snooped) op.candidates.push_back(episode);
    end
    if (first == null) begin
      fail($sformatf("%s returned data before any core answered DATA or memory returned it", where));
      return;
    end
    if (op.candidates.size() == 0) begin
      void'(read_expectation(first, expected, expected_resp));
      expect_true(!op.read_resp_mixed && op.read_resp == expected_resp,
        $sformatf("%s: RRESP %0d, expected %0d", where, op.read_resp, expected_resp));
      expect_true(first.answered == first.snooped, $sformatf("%s returned before every snoop was answered", where));
      fail($sformatf("%s: data %h under mask %h matches no read of the line that has its data; the oldest has %h",
        where, op.read_data, op.read_mask, expected));
      return;
    end
    if (op.read_resp == AXI_OKAY)
      expect_true(value_seen(state, op.read_data, op.read_mask, op.accepted, cycle),
        $sformatf("%s: data %h was not the line's value at any time since the AR", where, op.read_data));
    state.returned.push_back(op);
    if (!pair_reads(state)) begin
      fail($sformatf("%s: %0d reads of the line returned, and they cannot each be given a read of their own",
        where, state.returned.size()));
      return;
    end
    settle_reads(state);
  endfunction

  // A held write answers B only after its closing message was accepted.
  function automatic void write_burst_response(DmaBurst burst, bit [3:0] id, bit [1:0] resp);
    bit [1:0] expected = AXI_OKAY;
    string where = $sformatf("port %0d B for AW %08h", burst.port, burst.addr);
    expect_true(id == burst.id, $sformatf("%s: BID %0d, expected %0d", where, id, burst.id));
    foreach (burst.ops[i]) begin
      if (!burst.ops[i].done) void'(swap_in(line_state(burst.ops[i].line), burst.ops[i]));
      if (!burst.ops[i].resp_valid || !burst.ops[i].done) begin
        fail($sformatf("%s came before its write of %s retired", where, line_name(burst.ops[i].line)));
        return;
      end
      if (burst.ops[i].resp == AXI_SLVERR) expected = AXI_SLVERR;
    end
    if (resp != expected) begin
      foreach (burst.ops[i]) begin
        bit error = burst.ops[i].resp == AXI_SLVERR;
        if (burst.ops[i].mask == '0 && error != (resp == AXI_SLVERR)
            && swap_for_response(line_state(burst.ops[i].line), burst.ops[i], resp == AXI_SLVERR)
            && resp == AXI_SLVERR)
          break;
      end
      expected = AXI_OKAY;
      foreach (burst.ops[i])
        if (burst.ops[i].resp == AXI_SLVERR) expected = AXI_SLVERR;
    end
    expect_true(resp == expected, $sformatf("%s: BRESP %0d, expected %0d", where, resp, expected));
    burst.answered = 1'b1;
    foreach (burst.ops[i]) begin
      LineState state = line_state(burst.ops[i].line);
      foreach (state.served_writes[k]) begin
        if (state.served_writes[k] == burst.ops[i]) begin
          state.served_writes.delete(k);
          break;
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // memory master

  function automatic void memory_read_issued(line_t line);
    LineState state = line_state(line);
    Episode episode;
    longint from;
    string where = $sformatf("memory read of %s", line_name(line));
    trace(line, "memory read issued");
    check_not_pending(state, where);
    expect_true(!state.memory_busy, $sformatf("%s while the line has a memory transaction in flight", where));
    state.memory_busy = 1'b1;
    episode = start_read(state, where);
    from = episode.from;
    expect_true(!episode.memory_access, $sformatf("%s issued twice for one line operation", where));
    expect_true(episode.answered == episode.snooped, $sformatf("%s before every snoop was answered", where));
    for (int core = 0; core < CORES; core++) begin
      expect_true(!(episode.answered[core] && episode.answer[core] == RSP_DATA),
        $sformatf("%s although core %0d answered DATA", where, core));
      expect_true(episode.snooped[core] || !core_certain(core, line, 1'b1, from, cycle),
        $sformatf("%s without a READ snoop of core %0d, whose tags show it owned", where, core));
    end
    episode.memory_access = 1'b1;
  endfunction

  function automatic void memory_read_returned(line_t line, bit [255:0] data, bit [1:0] resp);
    LineState state = line_state(line);
    trace(line, $sformatf("memory read returned %h resp %0d", data, resp));
    state.memory_busy = 1'b0;
    foreach (state.reads[i]) begin
      if (state.reads[i].memory_access && !state.reads[i].memory_done) begin
        state.reads[i].memory_done = 1'b1;
        state.reads[i].memory_data = data;
        state.reads[i].memory_resp = resp;
        take_read_data(state, state.reads[i]);
        return;
      end
    end
    fail($sformatf("memory read data for %s, which no read is waiting for", line_name(line)));
  endfunction

  function automatic void memory_write_issued(line_t line);
    LineState state = line_state(line);
    string where = $sformatf("memory write of %s", line_name(line));
    trace(line, "memory write issued");
    check_not_pending(state, where);
    expect_true(!state.memory_busy, $sformatf("%s while the line has a memory transaction in flight", where));
    state.memory_busy = 1'b1;
  endfunction

  // Called when the second W beat is taken. Finds the DMA operation that it serves, checks data and strobes,
  // and applies it to memory and to the line's value unless memory will answer with an error.
  function automatic void memory_write_data(line_t line, bit [255:0] data, bit [31:0] strobes, bit [1:0] resp);
    LineState state = line_state(line);
    Episode episode = state.write;
    longint from;
    string where = $sformatf("memory write of %s", line_name(line));
    bit have_core_data = 1'b0;
    bit [255:0] core_data = '0;
    DmaOp candidates[$];
    DmaOp chosen;
    string tried = "";
    trace(line, $sformatf("memory write data %h strobes %h, planned resp %0d", data, strobes, resp));
    check_not_pending(state, where);
    start_write(state);
    from = episode.from;
    expect_true(reads_have_lines(state), $sformatf("%s while a read of the line has not taken its line", where));
    if (episode.memory_access) begin
      fail($sformatf("%s issued twice for one line operation", where));
      return;
    end
    expect_true(episode.answered == episode.snooped, $sformatf("%s before every snoop was answered", where));
    for (int core = 0; core < CORES; core++) begin
      expect_true(episode.snooped[core] || !core_certain(core, line, 1'b0, from, cycle),
        $sformatf("%s without holding the line in core %0d, whose tags show it", where, core));
      if (episode.answered[core] && episode.answer[core] == RSP_DATA) begin
        have_core_data = 1'b1;
        core_data = episode.answer_data[core];
      end
    end

    foreach (state.pending[i])
      if (state.pending[i].write && !state.pending[i].matched && !older_unmatched(state, state.pending[i]))
        candidates.push_back(state.pending[i]);
    foreach (candidates[i]) begin
      DmaOp op = candidates[i];
      bit [31:0] expected_strobes = (have_core_data || op.mask == '1) ? '1 : op.mask;
      bit [255:0] expected_data = merge(core_data, op.data, op.mask);
      bit [255:0] bits = byte_mask_bits(expected_strobes);
      if (strobes == expected_strobes && ((data ^ expected_data) & bits) == '0) begin
        if (chosen == null) chosen = op;
      end else if (tried.len() < 900) begin
        tried = {tried, $sformatf(" [port %0d burst %08h len %0d size %0d type %0d: strobes %h data %h]", op.port,
          op.burst.addr, op.burst.len, op.burst.size, op.burst.kind, expected_strobes, expected_data & bits)};
      end
    end
    if (chosen == null) begin
      fail($sformatf("%s (strobes %h data %h%s) matches no DMA write of the line;%s", where, strobes, data,
        have_core_data ? ", a core answered DATA" : "", (candidates.size() == 0) ? " none is waiting" : tried));
      return;
    end

    // HOLD_DATA where the tags show the line owned and the write is partial
    for (int core = 0; core < CORES; core++)
      if (episode.snooped[core] && episode.snoop_type[core] == SNP_HOLD && chosen.mask != '1)
        expect_true(!core_certain(core, line, 1'b1, from, episode.start),
          $sformatf("%s: core %0d got HOLD for a partial write although its tags show the line owned", where, core));

    trace(line, $sformatf("memory write taken as port %0d's, burst %08h", chosen.port, chosen.burst.addr));
    chosen.matched = 1'b1;
    chosen.served = episode.start;
    episode.op = chosen;
    episode.memory_access = 1'b1;
    if (resp == AXI_OKAY) begin
      bit [255:0] expected = merge(coherent_value(line), chosen.data, chosen.mask);
      memory_write(line, data, strobes);
      expect_true(memory_line(line) == expected,
        $sformatf("%s left memory at %h, but the line's value is %h", where, memory_line(line), expected));
      set_coherent_value(state, expected);
    end
  endfunction

  function automatic void memory_write_responded(line_t line, bit [1:0] resp);
    LineState state = line_state(line);
    Episode episode = state.write;
    trace(line, $sformatf("memory write response %0d", resp));
    state.memory_busy = 1'b0;
    if (!episode.open || episode.op == null) return;
    episode.memory_done = 1'b1;
    episode.memory_resp = resp;
    episode.op.resp_valid = 1'b1;
    episode.op.resp = resp;
    if (episode.snooped == '0) close_episode(state, episode);
  endfunction

  // ------------------------------------------------------------------
  // snoop channels

  // Whether the returned reads still pair off once none of them takes this episode. If not, the pairing is left
  // as it was.
  function automatic bit unclaimed(LineState state, Episode episode);
    foreach (state.returned[k]) begin
      DmaOp op = state.returned[k];
      op.kept = op.candidates;
      foreach (op.candidates[j]) begin
        if (op.candidates[j] == episode) begin
          op.candidates.delete(j);
          break;
        end
      end
    end
    if (pair_reads(state)) return 1'b1;
    foreach (state.returned[k]) state.returned[k].candidates = state.returned[k].kept;
    void'(pair_reads(state));
    return 1'b0;
  endfunction

  // A lookup queues its READs for every core at once, and each core's channel sends them in order. So a READ can
  // reach one core after another core has answered the same read with DATA, and the read then waits for that
  // answer too. Such a READ goes to the oldest read that took a core's line without snooping this core and that
  // no returned read must have been.
  function automatic Episode read_for_snoop(LineState state, int core, string where, output bit late);
    Episode episode = current_read(state);
    late = 1'b0;
    if (episode != null) return episode;
    foreach (state.reads[i]) begin
      Episode earlier = state.reads[i];
      if (!late && earlier.data_taken && !earlier.memory_access && !earlier.snooped[core]
          && unclaimed(state, earlier)) begin
        episode = earlier;
        late = 1'b1;
      end
    end
    if (late) return episode;
    return start_read(state, where);
  endfunction

  function automatic void snoop_accepted(int core, bit [2:0] kind, line_t line, bit [255:0] data, bit [31:0] strobes);
    LineState state = line_state(line);
    string where = $sformatf("core %0d snoop %0d for %s", core, kind, line_name(line));
    trace(line, $sformatf("core %0d snoop %0d taken, data %h strobes %h", core, kind, data, strobes));
    if (kind == SNP_READ || kind == SNP_HOLD || kind == SNP_HOLD_DATA) begin
      Episode episode;
      longint from;
      longint settle = cycle;
      bit late = 1'b0;
      check_not_pending(state, where);
      if (kind == SNP_READ) begin
        episode = read_for_snoop(state, core, where, late);
        // that read was looked up before its first snoop
        if (late) begin
          trace(line, $sformatf("core %0d READ belongs to the read that started at cycle %0d", core, episode.start));
          settle = episode.start;
        end
      end else begin
        // a write looked up ahead of a read reaches each core before that read does
        foreach (state.reads[i])
          expect_true(has_line(state.reads[i]) || !state.reads[i].snooped[core],
            $sformatf("%s while a read of the line that snooped this core has not taken its line", where));
        start_write(state);
        episode = state.write;
      end
      from = episode.from;
      expect_true(!episode.snooped[core], $sformatf("%s: second snoop of this core for one line operation", where));
      expect_true(!episode.memory_access, $sformatf("%s after the memory access of the operation", where));
      expect_true(data == '0 && strobes == '0, $sformatf("%s carries data or strobes", where));
      case (kind)
        SNP_READ: expect_true(core_possible(core, line, 1'b1, from, settle), $sformatf("%s: READ, but the tags never showed the line owned", where));
        SNP_HOLD: expect_true(core_possible(core, line, 1'b0, from, cycle), $sformatf("%s: HOLD, but the tags never showed the line", where));
        default: expect_true(core_possible(core, line, 1'b1, from, cycle), $sformatf("%s: HOLD_DATA, but the tags never showed the line owned", where));
      endcase
      episode.snooped[core] = 1'b1;
      episode.snoop_type[core] = kind;
    end else if (kind == SNP_CLOSE_INVALIDATE || kind == SNP_CLOSE_UPDATE || kind == SNP_RELEASE) begin
      Episode episode = state.write;
      bit [1:0] modes;
      if (!episode.open || !episode.snooped[core] || episode.closed[core] || episode.op == null) begin
        fail($sformatf("%s: closing message for a line that no DMA write holds in this core", where));
        return;
      end
      if (!episode.memory_done) begin
        fail($sformatf("%s: closing message before memory answered the write", where));
        return;
      end
      if (episode.memory_resp == AXI_OKAY && !closing_fits(episode.op, episode.start, kind))
        void'(swap_for_closing(state, episode.op, kind));
      modes = allowed_modes(episode.op.port, episode.op.accepted, episode.start);
      if (episode.memory_resp != AXI_OKAY)
        expect_true(kind == SNP_RELEASE, $sformatf("%s after a memory error, expected RELEASE", where));
      else if (kind == SNP_CLOSE_INVALIDATE)
        expect_true(modes[0], $sformatf("%s: CLOSE_INVALIDATE for a port in update mode", where));
      else if (kind == SNP_CLOSE_UPDATE)
        expect_true(modes[1], $sformatf("%s: CLOSE_UPDATE for a port in invalidate mode", where));
      else
        fail($sformatf("%s: RELEASE after an OKAY write response", where));
      if (kind == SNP_CLOSE_UPDATE) begin
        bit [255:0] bits = byte_mask_bits(episode.op.mask);
        expect_true(strobes == episode.op.mask && ((data ^ episode.op.data) & bits) == '0,
          $sformatf("%s: update strobes %h data %h, expected %h and %h", where, strobes, data & bits, episode.op.mask,
            episode.op.data & bits));
      end else begin
        expect_true(data == '0 && strobes == '0, $sformatf("%s carries data or strobes", where));
      end
      episode.op.close_seen = 1'b1;
      episode.op.close_kind = kind;
      if (kind == SNP_CLOSE_INVALIDATE) state.close_invalidate_at[core] = cycle;
      episode.closed[core] = 1'b1;
      if (episode.closed == episode.snooped) close_episode(state, episode);
    end else begin
      fail($sformatf("%s: unknown snoop type", where));
    end
  endfunction

  function automatic void snoop_answered(int core, bit [2:0] kind, line_t line, bit [1:0] answer, bit [255:0] data);
    LineState state = line_state(line);
    Episode episode = (kind == SNP_READ) ? null : state.write;
    trace(line, $sformatf("core %0d answers snoop %0d with %0d, data %h", core, kind, answer, data));
    if (kind == SNP_READ)
      foreach (state.reads[i])
        if (episode == null && state.reads[i].snooped[core] && !state.reads[i].answered[core]) episode = state.reads[i];
    if (episode == null || !episode.open || !episode.snooped[core] || episode.answered[core]) begin
      fail($sformatf("core %0d answer for %s, which no snoop of this core waits for", core, line_name(line)));
      return;
    end
    episode.answered[core] = 1'b1;
    episode.answer[core] = answer;
    episode.answer_data[core] = data;
    if (kind == SNP_READ && (answer == RSP_DATA || episode.data_taken)) take_read_data(state, episode);
  endfunction

  // ------------------------------------------------------------------
  // core events

  function automatic void event_accepted(int core, bit [2:0] kind, line_t line, int way);
    TagWay entry = tags[core][line[7:0]][way];
    bit [1:0] state;
    trace(line, $sformatf("core %0d event %0d way %0d taken", core, kind, way));
    case (kind)
      EVT_FILL_SHARED: state = TAG_SHARED;
      EVT_FILL_OWNED, EVT_UPGRADE: state = TAG_OWNED;
      default: state = TAG_INVALID;
    endcase
    entry.next.push_back(tag_entry(line, state));
    entry.next_handshake.push_back(cycle);
  endfunction

  function automatic bit cancel_expected(int core, bit [2:0] kind, line_t line, longint first_valid);
    LineState state = line_state(line);
    if (kind != EVT_WRITEBACK && kind != EVT_UPGRADE) return 1'b0;
    return state.close_invalidate_at[core] != NEVER && state.close_invalidate_at[core] >= first_valid;
  endfunction

  function automatic void event_acknowledged(int core, bit [2:0] kind, line_t line, int way, bit cancel);
    TagWay entry = tags[core][line[7:0]][way];
    LineState state = line_state(line);
    bit [20:0] value = entry.next.pop_front();
    longint handshake = entry.next_handshake.pop_front();
    string where = $sformatf("core %0d event %0d for %s", core, kind, line_name(line));
    trace(line, $sformatf("core %0d event %0d way %0d acknowledged, cancel %0d", core, kind, way, cancel));
    if (!cancel) begin
      entry.value.push_back(value);
      entry.from_handshake.push_back(handshake);
      entry.from_ack.push_back(cycle);
      if (entry.value.size() > TAG_HISTORY_KEPT) begin
        void'(entry.value.pop_front());
        void'(entry.from_handshake.pop_front());
        void'(entry.from_ack.pop_front());
        entry.trimmed = 1'b1;
      end
    end
    if ((kind == EVT_FILL_SHARED || kind == EVT_FILL_OWNED || kind == EVT_WRITEBACK) && !cancel) begin
      expect_true(state.reads.size() == state.returned.size() && !state.write.open,
        $sformatf("%s acknowledged while a DMA operation on the line is in flight", where));
      state.core_pending[core] = 1'b1;
    end
  endfunction

  function automatic void event_completed(int core, line_t line);
    LineState state = line_state(line);
    trace(line, $sformatf("core %0d completion", core));
    state.core_pending[core] = 1'b0;
  endfunction

  // Cores store only to owned lines that no DMA write holds.
  function automatic void core_stored(line_t line, bit [255:0] value);
    trace(line, $sformatf("core store, value now %h", value));
    set_coherent_value(line_state(line), value);
  endfunction

  // ------------------------------------------------------------------
  // resets

  // rst_sys_n resets the block, the cores, the DMA masters and the memory's interface. Memory keeps its contents,
  // and the dirty lines of the cores are lost with them.
  function automatic void system_reset();
    foreach (lines[line]) begin
      LineState state = lines[line];
      state.pending.delete();
      state.memory_busy = 1'b0;
      state.reads.delete();
      state.returned.delete();
      state.served_writes.delete();
      for (int port = 0; port < 4; port++) state.bound_after[port] = cycle;
      state.write.open = 1'b0;
      state.released = cycle;
      for (int core = 0; core < CORES; core++) begin
        state.core_pending[core] = 1'b0;
        state.close_invalidate_at[core] = NEVER;
      end
      state.value.delete();
      state.since.delete();
      state.value.push_back(memory_line(line));
      state.since.push_back(cycle);
    end
    tags_clear(cycle);
  endfunction

  function automatic int open_ops();
    int count = 0;
    foreach (lines[line])
      if (lines[line].reads.size() != 0 || lines[line].write.open || lines[line].pending.size() != 0) count++;
    return count;
  endfunction

  function automatic string episode_text(string kind, Episode episode);
    return $sformatf("%s open (snooped %b, answered %b, closed %b, memory %0d/%0d)", kind, episode.snooped,
      episode.answered, episode.closed, episode.memory_access, episode.memory_done);
  endfunction

  function automatic string first_open_op();
    foreach (lines[line]) begin
      if (lines[line].write.open) return {line_name(line), " has a write ", episode_text("", lines[line].write)};
      if (lines[line].reads.size() != 0)
        return {line_name(line), " has a read ", episode_text("", lines[line].reads[0])};
      if (lines[line].pending.size() != 0)
        return $sformatf("%s has %0d DMA operations waiting", line_name(line), lines[line].pending.size());
    end
    return "";
  endfunction

endpackage

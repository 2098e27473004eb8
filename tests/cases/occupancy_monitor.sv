// Per-cycle occupancy of the DMA path and the cause of every lost snoop slot, bound into the top-level testbench
module occupancy_monitor
  import fennel_pkg::*;
  import fennel_ref::*;
(
  input logic clk_sys
);

  // ordering entry phases, as dma_order numbers them
  localparam int FREE = 0;
  localparam int LK_WAIT = 1;
  localparam int LK_BUSY = 2;
  localparam int RETRY = 3;
  localparam int ANSWER = 4;
  localparam int AR_WAIT = 5;
  localparam int FILLING = 6;
  localparam int COPY_WAIT = 7;
  localparam int READY = 8;
  localparam int B_WAIT = 9;
  localparam int CLOSE_WAIT = 10;
  localparam int CLOSING = 11;
  localparam int RETIRE_WAIT = 12;

  // why a core's snoop slot went unused
  localparam int SLOT_USED = 0;
  localparam int SLOT_CLOSE_AHEAD = 1;
  localparam int SLOT_NO_CREDIT = 2;
  localparam int SLOT_TAG_PIPELINE = 3;
  localparam int SLOT_NO_MERGE_LINE = 4;
  localparam int SLOT_TAG_NOT_READY = 5;
  localparam int SLOT_BEHIND_LOOKUPS = 6;
  localparam int SLOT_NOT_ALLOCATED = 7;
  localparam int SLOT_OTHER = 8;

  // why an entry that waits for its lookup did not issue
  localparam int LOOKUP_ISSUED = 0;
  localparam int LOOKUP_NO_MERGE_LINE = 1;
  localparam int LOOKUP_TAG_NOT_READY = 2;
  localparam int LOOKUP_PICK = 3;

  // why no line operation entered the table
  localparam int ALLOC_TAKEN = 0;
  localparam int ALLOC_NO_ROOM = 1;
  localparam int ALLOC_READS_HELD = 2;
  localparam int ALLOC_NO_OPERATION = 3;

  int  file;
  bit  enabled;
  string name;

  initial begin
    enabled = $value$plusargs("occupancy=%s", name);
    if (enabled) begin
      file = $fopen(name, "w");
      $fwrite(file, "cycle latency entries lk_wait lk_busy retry answer_wait answer_done ar_wait filling copy_wait");
      $fwrite(file, " ready b_wait close_wait closing retire_wait alloc ops alloc_why");
      $fwrite(file, " merge_used stage_a stage_b master_lines aw_valid aw_wait w_valid w_wait b_valid mem_writes");
      $fwrite(file, " ar_valid r_valid mem_reads");
      $fwrite(file, " lk_valid lk_take lk_held tag_room tag_event lookup_why");
      $fwrite(file, " snp0_request snp0_close snp0_wait rsp0 queue0 await0 close0 slot0_why");
      $fwrite(file, " snp1_request snp1_close snp1_wait rsp1 queue1 await1 close1 slot1_why");
      $fwrite(file, " close_store cl_wait fwd\n");
    end
  end

  // memory transactions in flight, counted at the master's pins
  int mem_writes;
  int mem_reads;

  initial begin
    mem_writes = 0;
    mem_reads = 0;
  end

  always @(posedge clk_sys) begin
    if (enabled) begin
      mem_writes <= mem_writes + int'(dut.mem_awvalid && dut.mem_awready) - int'(dut.mem_bvalid && dut.mem_bready);
      mem_reads <= mem_reads + int'(dut.mem_arvalid && dut.mem_arready)
                   - int'(dut.mem_rvalid && dut.mem_rready && dut.mem_rlast);
    end
  end

  // A workload line belongs to the core that addr[16] names (the bench's workload_line), which lets a line be
  // followed to its core before the tag compare has found it.
  function automatic int line_core(logic [31:5] line);
    return int'(line[16]);
  endfunction

  function automatic int ones(logic [63:0] bits);
    int count = 0;
    for (int i = 0; i < 64; i++) count += int'(bits[i]);
    return count;
  endfunction

  int phase;
  int core;
  int count [13];
  int answer_wait;
  int answer_done;
  int waiting_lookup [2];
  int no_merge_line [2];
  int in_tag_pipeline [2];
  int ops;
  int alloc_why;
  int lookup_why;
  int waiting;
  int waiting_room;
  int stage_a;
  int stage_b;
  int slot_why [2];

  always @(posedge clk_sys) begin
    if (enabled) begin
      // ordering table by phase, and each core's lines before their snoop
      for (int p = 0; p < 13; p++) count[p] = 0;
      answer_wait = 0;
      answer_done = 0;
      for (int c = 0; c < 2; c++) begin
        waiting_lookup[c] = 0;
        no_merge_line[c] = 0;
        in_tag_pipeline[c] = 0;
      end
      waiting = 0;
      waiting_room = 0;
      for (int i = 0; i < ORDER_ENTRIES; i++) begin
        phase = int'(dut.u_dma.u_order.phase[i]);
        core = line_core(dut.u_dma.u_order.line[i]);
        count[phase]++;
        if (phase == ANSWER) begin
          if (dut.u_dma.u_order.pend[i] != 2'd0) answer_wait++;
          else answer_done++;
        end
        if (phase == LK_WAIT && !dut.u_dma.u_order.has_pred[i]) begin
          waiting_lookup[core]++;
          if (!dut.u_dma.u_order.room[i]) no_merge_line[core]++;
          if (!dut.u_dma.u_order.direct_busy[i]) begin
            waiting++;
            waiting_room += int'(dut.u_dma.u_order.room[i]);
          end
        end
        if (phase == LK_BUSY) in_tag_pipeline[core]++;
      end

      // allocation
      ops = ones({60'd0, dut.u_dma.u_order.rd_op_valid}) + ones({60'd0, dut.u_dma.u_order.wr_op_valid});
      if (dut.u_dma.u_order.alloc_valid) alloc_why = ALLOC_TAKEN;
      else if (ops == 0) alloc_why = ALLOC_NO_OPERATION;
      else if ((dut.u_dma.u_order.op_valid & (dut.u_dma.u_order.reserved_free | {8{dut.u_dma.u_order.shared_any}}))
               != 8'd0) alloc_why = ALLOC_READS_HELD;
      else alloc_why = ALLOC_NO_ROOM;

      // lookup issue
      if (waiting == 0) lookup_why = -1;
      else if (dut.u_dma.u_order.take_valid) lookup_why = LOOKUP_ISSUED;
      else if (waiting_room == 0) lookup_why = LOOKUP_NO_MERGE_LINE;
      else if (!dut.u_dma.u_order.lk_free) lookup_why = LOOKUP_TAG_NOT_READY;
      else lookup_why = LOOKUP_PICK;

      // staging macro ports in use, over the four macro pairs
      stage_a = 0;
      stage_b = 0;
      for (int p = 0; p < 4; p++) begin
        stage_a += int'(dut.u_dma.u_stage.a_busy[p] || dut.u_dma.u_stage.w_any[p]);
        stage_b += int'(dut.u_dma.u_stage.b_busy || dut.u_dma.u_stage.r_any[p]);
      end

      // A slot is a cycle in which the core would take a snoop that needs an answer. Each one left unused is a
      // response beat lost 15 cycles later.
      slot_why[0] = slot_cause(0, u_core0.ready_any && u_core0.ready_answer,
                               dut.core0_snp_valid && dut.core0_snp_ready && !dut.u_snoop0.out_close,
                               dut.u_snoop0.queued, dut.u_snoop0.credit_ok,
                               dut.core0_snp_valid && dut.u_snoop0.out_close);
      slot_why[1] = slot_cause(1, u_core1.ready_any && u_core1.ready_answer,
                               dut.core1_snp_valid && dut.core1_snp_ready && !dut.u_snoop1.out_close,
                               dut.u_snoop1.queued, dut.u_snoop1.credit_ok,
                               dut.core1_snp_valid && dut.u_snoop1.out_close);

      $fwrite(file, "%0d %0d %0d", cycle, u_memory.latency, ORDER_ENTRIES - count[FREE]);
      $fwrite(file, " %0d %0d %0d %0d %0d", count[LK_WAIT], count[LK_BUSY], count[RETRY], answer_wait, answer_done);
      $fwrite(file, " %0d %0d %0d %0d", count[AR_WAIT], count[FILLING], count[COPY_WAIT], count[READY]);
      $fwrite(file, " %0d %0d %0d %0d", count[B_WAIT], count[CLOSE_WAIT], count[CLOSING], count[RETIRE_WAIT]);
      $fwrite(file, " %0d %0d %0d", dut.u_dma.u_order.alloc_valid, ops, alloc_why);
      $fwrite(file, " %0d %0d %0d", ones({44'd0, dut.u_dma.u_merge.used}), stage_a, stage_b);
      $fwrite(file, " %0d", int'(dut.u_dma.u_master.q_used) + int'(dut.u_dma.u_master.inflight));
      $fwrite(file, " %0d %0d", dut.mem_awvalid, dut.mem_awvalid && !dut.mem_awready);
      $fwrite(file, " %0d %0d %0d %0d", dut.mem_wvalid, dut.mem_wvalid && !dut.mem_wready, dut.mem_bvalid, mem_writes);
      $fwrite(file, " %0d %0d %0d", dut.mem_arvalid, dut.mem_rvalid, mem_reads);
      $fwrite(file, " %0d %0d", dut.lk_req_valid, dut.lk_req_valid && dut.lk_req_ready);
      $fwrite(file, " %0d %0d", dut.lk_req_valid && !dut.lk_req_ready, dut.u_tag.room);
      $fwrite(file, " %0d %0d", dut.u_tag.event_take, lookup_why);
      $fwrite(file, " %0d %0d", dut.core0_snp_valid && dut.core0_snp_ready && !dut.u_snoop0.out_close,
              dut.core0_snp_valid && dut.core0_snp_ready && dut.u_snoop0.out_close);
      $fwrite(file, " %0d %0d", dut.core0_snp_valid && !dut.core0_snp_ready, dut.core0_rsp_valid);
      $fwrite(file, " %0d %0d", ones({56'd0, dut.u_snoop0.request_used}), dut.u_snoop0.awaited_count);
      $fwrite(file, " %0d %0d", dut.u_snoop0.close_valid, slot_why[0]);
      $fwrite(file, " %0d %0d", dut.core1_snp_valid && dut.core1_snp_ready && !dut.u_snoop1.out_close,
              dut.core1_snp_valid && dut.core1_snp_ready && dut.u_snoop1.out_close);
      $fwrite(file, " %0d %0d", dut.core1_snp_valid && !dut.core1_snp_ready, dut.core1_rsp_valid);
      $fwrite(file, " %0d %0d", ones({56'd0, dut.u_snoop1.request_used}), dut.u_snoop1.awaited_count);
      $fwrite(file, " %0d %0d", dut.u_snoop1.close_valid, slot_why[1]);
      $fwrite(file, " %0d %0d %0d\n", ones({60'd0, dut.u_link.slot_valid}), dut.cl_valid && !dut.cl_ready,
              dut.fwd_valid);
    end
  end

  // Causes are taken in the order in which a request travels back from the channel: the engine's queue, the tag
  // pipeline, the lookup pick, and the table's allocation.
  function automatic int slot_cause(int core, bit slot, bit request_taken, bit queued, bit credit, bit close_out);
    if (!slot) return -1;
    if (request_taken) return SLOT_USED;
    if (queued && close_out) return SLOT_CLOSE_AHEAD;
    if (queued && !credit) return SLOT_NO_CREDIT;
    if (queued) return SLOT_OTHER;
    if (in_tag_pipeline[core] != 0 || dut.u_tag.request_valid[core]) return SLOT_TAG_PIPELINE;
    if (waiting_lookup[core] != 0 && no_merge_line[core] == waiting_lookup[core]) return SLOT_NO_MERGE_LINE;
    if (waiting_lookup[core] != 0 && dut.lk_req_valid && !dut.lk_req_ready) return SLOT_TAG_NOT_READY;
    if (waiting_lookup[core] != 0) return SLOT_BEHIND_LOOKUPS;
    return SLOT_NOT_ALLOCATED;
  endfunction

  final begin
    if (enabled) $fclose(file);
  end

endmodule

bind fennel_tb occupancy_monitor u_occupancy (.clk_sys(clk_sys));

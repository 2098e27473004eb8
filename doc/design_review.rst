Fennel-SCU design review
========================

The plan was reviewed before any design work against the requirements alone. The review worked concrete cases
through it (area and pins against the floorplan, timing across the boundary and the corners, clocks and power, and
the coherence hazards), recomputed its budgets and reports only faults shown with a failing case. The findings are
grouped by kind: ordinary operation (O), limits, errors and mode changes (L), and budgets (B). A second review of
the same kind, on the plan as fixed, found the cases S1 to S6. The protocol models (Protocol models, section
Counterexamples) added the cases M1 to M5. The move of the line collection into the partition, which balances the
scan chains, changed the architecture and had a review of its own (C1 to C5).

A finding is *critical* where it loses or corrupts data in normal operation, deadlocks or breaks a sign-off mode,
*major* where it misses a target or loses data only after an error response, and *minor* where the behaviour stays
within the protocol but is less than a user would expect. Every fix
below is in the specification and the interface document. Runs are named by their arguments in the bench's list
of runs, and a test that is named but not written is marked so. Whether a run passes is reported by the bench,
not here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Core 0 writes back line A, and a DMA write to A waits only until the write-back is acknowledged. It then misses
       in the tags, reaches memory before the core's write-back and is overwritten by the core's older data. With a
       fill in place of the write-back, the core installs a line that the DMA has already changed.
     - critical
     - Fill-done and write-back-done completion events. A fill or write-back stays pending until its completion, and
       a DMA lookup that meets it is retried after the completion.
     -
       * ``+test=random`` (seeds 1, 2 and 12), with random core events on lines that DMA traffic also reaches
       * message model
       * ``+test=ordering``: a read and a write meeting each kind of core event 0 to 200 cycles after it, with the
         cores' memory path slower than the master's

   * - O2
     - Lines A and B share a set. Core 0's write-back of A waits behind a DMA write while its later fill of B into
       the same way goes ahead. The late tag write for A then erases B, and core 0 holds B with no duplicate tag, so
       DMA writes to B no longer snoop it.
     - critical
     - Each core's events are handled in that core's order, and an event that waits holds back that core's later
       events.
     -
       * ``+test=random`` (seeds 1, 2 and 12), whose lines share three sets
       * pipeline model with two lines in one set
       * ``+test=ordering``: a copy engine whose read meets a pending fill and whose write meets a pending
         write-back

   * - O3
     - In update mode the whole slot went to the core unmasked and in no order with the acknowledgements. A store
       that the core made after its answer was overwritten, a clean hit received stale bytes of the slot's previous
       line, and an upgrade's acknowledgement overtook the update.
     - critical
     - A write holds the line in the core, which stores nothing to it until it is closed. CLOSE_UPDATE carries only
       the DMA bytes and their mask, and the entry retires only when every held core has accepted the closing
       message.
     -
       * ``+test=random`` (seeds 1, 2 and 12), in both modes with stores between answers
       * ``+test=data``: stores right after each close, clean-hit partial writes in update mode, and each core's
         snoop channel held off for 200 cycles while messages queue up

   * - O4
     - The merge and the master's read could run before the line's last W beats were written, and both ports of a
       staging macro could write one slot in the same cycle, which the macro does not resolve. DMA bytes 24 to 31
       were lost.
     - critical
     - The merge is on the read path, the master reads a slot only after its last W beat, and the two ports never
       get the same address in one cycle.
     -
       * assertion in ``stage_sram``
       * ``+test=data``: W lag from 0 to 40 cycles on partial writes that hit dirty lines

   * - O5, B1
     - At the invalidate-mode peak every line cost a lookup plus eviction, fill and upgrade tag writes and ordering
       allocations, 1.5 to 2 pipeline slots for each slot available. The rate was capped at 0.25 to 0.33 lines a
       cycle.
     - critical
     - Snoops never write the tags and the cores report no line that a snoop took away, so a DMA line costs one
       lookup. Core events take no ordering entries. The peak workload streams over lines made dirty beforehand.
     -
       * ``+test=workload``, update mode, reporting lines per kilocycle
       * ``+test=flow``: the same workload in invalidate mode
       * tag pipeline occupancy (not written)

   * - L1
     - A slow W stream (AWLEN 255, unaligned, one beat every 150 cycles) filled the table. Core events waited for
       microseconds, and a copy engine that issues its AW before its reads deadlocked.
     - critical
     - Each port's reads and writes get their own reserve of entries, and core events use none. S6 later replaced
       the separate quotas by one reserved read entry and one reserved write entry per port.
     -
       * ``+test=flow``: that W stream while both cores miss every 20 cycles, every acknowledgement within 64
         cycles
       * random table-full stress (not written)

   * - L2
     - Core events switched between the table and an always-on path at standby entry and exit. A write-back held in
       the table was clamped away and forgotten, and write-backs acknowledged while the DMA side was off were not
       ordered after the exit.
     - critical
     - Core events are always handled on the always-on side. The table is asked only while DMA lines are past their
       lookup, which never happens in standby.
     -
       * ``+test=standby``: core events in every cycle from 10 before to 10 after the clamp edges, each
         acknowledged exactly once and served while the DMA side is off
       * ``make powerdown-check``: standby with the switched side forced unknown while off

   * - L3
     - The tag macros were never initialized, so nearly every first lookup met a parity error, and the four-state
       simulation showed an unknown snoop valid. An asynchronous reset into the issue register could also corrupt a
       tag write in progress.
     - critical
     - All 12 macros are cleared after reset, one set a cycle, with the ports and core channels closed until done.
       Macro inputs come from registers with a synchronous reset, and ``rst_sys_n`` also resets the cores.
     -
       * ``tests/xprop.sh``: four-state reset run, every control output known after the synchronizers release
       * ``+test=reset``: a request of every kind waiting from the first cycle after the reset, taken within 8
         cycles of the end of the clear
       * ``rst_sys_n`` asserted in every phase of a tag write (not written)

   * - L4
     - The clamp enable was a scan flop, so shifting a 1 into it froze the partition's scan outputs. With the
       planned split of cells between the levels no 16-chain arrangement stayed within 5%.
     - critical
     - The clamp enable is gated by ``test_mode``. The plan states the flop ratio windows and the two parameters
       that move the ratio.
     -
       * ``make scan-check``: shift through every chain of both levels' final netlists (whether the clamp flop
         is loaded with 1 is not checked on its own)
       * chain check of ``make floorplan-check`` in CI

   * - L5
     - A memory error after an invalidating snoop lost the core's dirty bytes. The core's copy was already invalid
       and memory held stale data.
     - major
     - The closing message leaves only after the B response, and an error response gets RELEASE, which leaves the
       core's line unchanged.
     -
       * ``+test=random +seed=2``, where memory answers 3% of transactions with SLVERR
       * ``+test=data``: a merged write answered SLVERR

   * - L6
     - With one AXI ID per entry, an exclusive read and its exclusive write leave on different IDs, so every
       exclusive write fails.
     - minor
     - None in the datapath. Exclusive access is not supported and the ports answer OKAY, which AXI allows.
     -
       * ``+test=data``: exclusive access

   * - B2
     - Staging port B carried both the merge write and the master read, 100% busy at the peak, and the full-line
       merge stalled W, capping the rate at 0.33 lines a cycle. The plan also gave the two-port macro's clock to
       output as 5.1 to 5.4 ns, where its Liberty gives 5.15 to 5.57 ns.
     - critical
     - The merge moved to the read path. Port A writes, port B reads and update reads take either port, so a macro
       is at most 75% busy. The figures were corrected (Fennel-SCU budgets, section Macro timing).
     -
       * peak run with per-port occupancy counters at 0.5 lines a cycle (not written; ``+test=workload`` and
         ``+test=flow`` measure the rate, not the macro occupancy)

   * - B3
     - A snooped write holds its entry for 172 + S cycles, so 96 entries sustain 0.5 lines a cycle only while S is
       at most 20. Sizing the table by cell count also made the throughput follow the cell count.
     - major
     - S is bounded at 16 cycles. The table is sized from the entry lifetime, and S6 raised its minimum to 98.
     -
       * ``+test=workload``, with every core answer at the 16-cycle bound and memory at 160 cycles, reporting
         lines per kilocycle
       * peak table occupancy in that run (not written)

   * - B4
     - Every core event took a table entry, so the partition's clock ran whenever the cores did. Its 4,800 flops
       alone used the 15% idle budget.
     - major
     - Core events run on the always-on side while the DMA side is idle, the partition's clock is gated at its root
       and every unit has its own clock gate.
     -
       * ``make idle-power-check``: idle run (core events, DMA idle) against the workload run

   * - B5
     - The estimated flops (about 15,500 in the partition and 2,500 at the top) gave a ratio of 6.2, which lies in
       no window of 16 balanced chains.
     - major
     - The windows are stated, and ``ORDER_ENTRIES`` and the side of the forwarded-line registers are set at the
       first synthesis. The flops counted at synthesis in run r20 gave a ratio of 5.73, outside every window. The
       line collection then moved into the partition, and run r27's synthesis gave 31,350 and 4,473 flops, a ratio
       of 7.01 in the window of 14 and 2 chains (Fennel-SCU budgets, section Scan chains).
     -
       * chain check of ``make floorplan-check`` in CI (run r29: 16 chains of 2,237 to 2,256 flops, 0.8% apart)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A full-length write burst has sparse strobes in its last beat only. Taken as a full-line write, it held the
       owning core without asking for data, so the bytes that no strobe covered went to memory stale and the core's
       dirty bytes were lost.
     - critical
     - Every owned hit gets HOLD_DATA unless all 32 strobes of the line are already seen set at the lookup. Whether
       the core's line is merged is decided after the last W beat.
     -
       * ``+test=data``: a 256-beat write whose last beat alone is sparse, over dirty lines in invalidate mode

   * - S2
     - A core's WRITEBACK or UPGRADE of line X waits behind a DMA write that ends with CLOSE_INVALIDATE. Released
       afterwards, the write-back would put the core's old data over the DMA's, and the upgrade would make the core
       owner of a line it no longer holds.
     - critical
     - The acknowledgement of that WRITEBACK or UPGRADE carries ``ack_cancel`` when the core accepted a
       CLOSE_INVALIDATE for X between the event's first valid cycle and its acknowledgement. A cancelled event
       writes no tag and leaves nothing pending.
     -
       * ``+test=random`` (seeds 1, 2 and 12), where invalidating writes meet write-backs and upgrades
       * ``+test=data``: a write-back and an upgrade behind invalidating writes, four rounds, two cancels a round

   * - S3
     - A copy engine's DMA write waits for a core's fill-done, which sits in that core's event queue behind a
       write-back that waits for the same DMA write. Neither can move.
     - critical
     - Completion events have their own channel, ``coreN_evt_done_*``, and are always taken at once.
     -
       * ``+test=ordering``: a copy engine whose read meets a pending fill and whose write meets a pending
         write-back

   * - S4
     - Writes whose W data had not arrived held every forwarded-line register. A snoop answer with data then had
       nowhere to go, so the response channel stopped and every line behind it waited.
     - critical
     - A line operation reserves a forwarded-line register before its lookup, and enters the table only when one is
       free. One register is kept for reads and one for each port's writes.
     -
       * ``+test=flow``: writes that withhold W data on all ports while reads of dirty lines must finish within
         400 cycles

   * - S5
     - Because snoops never write the tags, stale owned entries can show a line owned in two ways or two cores.
       Taking the first hit, a read snooped a core that answered MISS and went to memory for old data while the
       other core held the line dirty.
     - critical
     - Hits are combined over all ways of each core, owned over shared. A read snoops every core with an owned hit
       and goes to memory only when none answers DATA. A write holds the line in every core with a hit.
     -
       * ``+test=data``: a line owned in both cores' tags and in two ways of one core

   * - S6
     - With separate read and write quotas per port, neither direction alone has enough entries to sustain one line
       every two cycles.
     - major
     - Each port owns one read entry and one write entry, and the rest are shared. ``ORDER_ENTRIES`` is at least 98
       (Fennel-SCU budgets, section Ordering table).
     -
       * ``+test=workload`` for writes
       * ``+test=flow``: a read stream from all ports held to the same rate

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A copy engine reads line X and writes X, and holds its W data until the read returns. With every read ordered
       behind the tail of its line, the read waited for the write, the write for its W data, and the W data for the
       read.
     - critical
     - A new read is placed ahead of the oldest write of its line that still lacks W data, and that write goes to
       memory only after its new predecessor retires (Protocol models, section Rules the models forced, rule 1).
     -
       * message model (``make model``)
       * ``tests/cases/model/copy_engine_same_line.txt``, replayed by ``+test=model``
   * - M2
     - ``lk_req_full`` rose once every beat of the line was in, although the beats' strobes left bytes clear. The
       write held the owning core with HOLD, and the core's dirty bytes under the clear strobes were lost at the
       close.
     - critical
     - ``lk_req_full`` is high only when the W beats already written have set all 32 strobes of the line (rule 2).
     -
       * message model (``make model``)
       * ``tests/cases/model/hold_data_partial_beats.txt``, replayed by ``+test=model``
   * - M3
     - The model's data check expected memory to be current when a read reached it, and failed where a core stored
       after answering HIT. The block behaved correctly.
     - none
     - None in the design. The check was corrected, and the read's order at the cores' answers is written down
       (rule 7).
     -
       * message model (``make model``)
       * ``tests/cases/model/read_answer_then_store.txt``, replayed by ``+test=model``
   * - M4
     - A completion event came while a read's lookup was in flight. Only entries already in RETRY took ``lk_wake``,
       so the read's RETRY arrived after its wake and the read was never looked up again.
     - critical
     - An entry records ``lk_wake`` from the edge that accepts its lookup until its RETRY, as the specification
       already states (rule 3).
     -
       * cycle model (``make model``)
       * ``tests/cases/model/completion_during_lookup.txt``, replayed by ``+test=model``
   * - M5
     - With a window of one cycle of recent lookups, a FILL_OWNED issued while a read of its line was in flight and
       not yet counted in ``evchk_busy``.
     - critical
     - The issue stage keeps the lines of the lookups accepted in the last four cycles, as the specification already
       states (rule 4).
     -
       * cycle model with two entries (``make model``)
       * ``tests/cases/model/event_check_window.txt``, replayed by ``+test=model``

Scan chain move
---------------

This review took the requirements and the revised plan only, with the move of each snoop engine's collection
registers and of the forwarding register into ``dma_merge``. It found the move itself sound at the boundary, in
standby and at power-up, worked the case of both engines ending a DATA answer in the same cycle through cycle by
cycle, and recomputed the flop totals, ratios and chain lengths. Its faults lay in the budgets and the plan's own
figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan chose 112 entries partly because the workload gave 490 lines per kilocycle there, which misses the
       goal of 500. By the planned lifetime of 172 + S cycles, 94 entries would carry the rate, so the table size did
       not seem to be the limit, and the shortfall had another cause.
     - major
     - The cause was the forwarded-line registers and close beats in the cores' answer slots, fixed before the move
       in run r26 by the close rule and 22 registers, which give 500. The workload's measured write lifetime of 215
       cycles makes 112 the smallest table that holds 500, so the rate does bear on the table size (Fennel-SCU
       budgets, section Ordering table).
     -
       * ``+test=workload``: 500 lines per kilocycle at 112 entries, judged by sign-off's throughput goal
       * ``+test=flow``: the read stream at 500
   * - C2
     - With the top at 4,473 flops the chains pass only from 97 to 127 entries, and from 105 to 119 with 100 flops of
       margin on both levels. The plan's rule sizes the table within 96 to 128 to come nearest 105,000 cells, and
       with 166,565 synthesized cells it keeps 96, where the chains are 2,128 to 2,129 and 2,236 to 2,237 flops long,
       5.1% apart. The plan also gave the allowed range as 98 to 128.
     - major
     - The chain window and the workload together set ``ORDER_ENTRIES`` at 112, with a passing range of 105 to 119
       under the margin test, in place of the rule by cell count. The allowed range is 96 to 128, and the planned
       cell count is taken from the synthesis of the moved RTL (Fennel-SCU budgets, section Scan chains).
     -
       * chain lengths from synthesis (``make syn-dma syn-scu``), 2,236 to 2,240 flops in run r27
       * chain check of ``make floorplan-check`` in CI on every layout, 2,237 to 2,256 flops in run r29
   * - C3
     - The plan put the response beat registers in the snoop logic east of the tag column, while the floorplan
       brings the core channels in at the west edge. The core response inputs, with 2.7 ns of input delay, would
       then cross the column before their port register, where no buffer can stand on the macros. With the
       registers at the west edge instead, the 158 new boundary bits cross the column, which the plan's timing did
       not count.
     - minor
     - The beat registers stay at the west edge beside the core response pins. The column crossing of the
       ``fwd_beat_*``, ``fwd_held*`` and ``fwd_line_select`` bits is counted in the top's 1.53 ns share of the
       boundary paths (Fennel-SCU budgets, section Boundary between the levels, and the partition's constraints).
     -
       * sign-off timing of both levels and flat timing, on the next layout
   * - C4
     - The plan took the moved cells as 0.053 mm2, with some 400 multiplexer cells guessed. At the library's
       18.144 um2 for ``sg13g2_mux2_1`` the 384 multiplexers alone take 6,967 um2, so the cells come to about
       0.056 mm2, 0.108 mm2 of region at 62% and 45 um of partition width rather than 43 um.
     - minor
     - The area is taken from synthesis: 0.054 mm2 added to the partition with scan flops and 0.056 mm2 taken from
       the top, 0.104 mm2 of partition region and 43.2 um of width (Fennel-SCU budgets, section Area and outline).
     -
       * ``flow/plan_floorplan.py`` on the synthesized netlists
   * - C5
     - At 104 entries the lowest passing top count is 4,160, not 4,162, because 1.05 times a top chain of 2,080 is
       exactly 2,184. In the table of new paths, the held-line select passes two multiplexers (held or live fourth
       beat, then engine) before the forwarding register, not one.
     - minor
     - Both entries are corrected (Fennel-SCU budgets, sections Scan chains and Boundary between the levels).
     -
       * recomputed tables

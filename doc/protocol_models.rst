Protocol models
===============

Before the RTL of ``dma_order``, ``scu_tag``, ``scu_event`` and ``scu_snoop`` was written, we checked the coherence
and ordering protocol in two Murphi models with rumur. The message model follows the messages between one DMA port,
the ordering table, the duplicate tags and two cores, and treats any message that a state does not expect as an error.
The cycle model follows the tag pipeline, the event check and the ordering table edge by edge, with only the stalls and
bypasses that the specification (Fennel-SCU specification, sections A line through the block and Core events) states.
Both use two lines in one set, the smallest size at which requests collide. The rules they forced are listed below and
belong in the specification, and each counterexample is a directed case in ``tests/cases/model/``.

The message model
-----------------

``model/murphi/messages.m`` holds one DMA port, the ordering table with its tail bits, predecessors and per-port quota,
the duplicate tags with their pending fills and write-backs, and two cores. Each core has a cache way, a write-back
buffer, an event queue, a snoop queue, and its holds. It answers READ, HOLD and HOLD_DATA in order, takes the three
closing messages, and sends every event of the interface (Fennel-SCU interface, section Core channels) with its
acknowledgement, ``ack_cancel`` and completion. Completion events are always taken. The port issues reads and writes of
either line, partial (bytes 0 to 15) or full. A write's W beats may come late, and a write may hold its W data until a
later read of the port has returned, as a copy engine does. Memory may answer a write with an error.

Data is tracked per half line. Every copy (memory, a core's way, its write-back buffer, a forwarded line) carries a
bit per half that says whether it equals the latest value written, so a stale copy is seen exactly. Two cores that
keep coherence between themselves are assumed: a core fills a line owned only when the other holds none of it.

It checks the following:

* Every copy that a core can read is current, except a held line between the DMA write's memory write and the close.
* The latest value of every half line is kept somewhere, so nothing is lost at a close.
* A DMA read returns a current line, and a fill reads a current memory line.
* The duplicate tags show every line a core holds, in its way, and a write-back is covered by its tag or its pending
  entry.
* DMA operations of one line take effect in table order, and at most one write of a line is past its lookup.
* No message arrives that its receiver does not expect (a second HOLD of a held line, a close of a line not held, an
  acknowledgement that does not fit, a completion without its pending entry).
* From every reachable state, all events are acknowledged, all DMA lines retire and all pending entries complete. This
  is rumur's liveness check, which also finds deadlock.

The cycle model
---------------

``model/murphi/pipeline.m`` advances one ``clk_sys`` edge per step. Each cycle the cores choose an action and whether
to take a snoop, then the edge loads every register from the values before it. It models the ordering result and the
lookup request register with the bypass on an idle table and oldest-first selection, the issue stage alternating
between the lookup and the two cores' head events, the macro sample, the read data register and the result, RETRY with
``lk_wake`` counted also while a lookup is in flight, the two-entry event queues with a waiting head, ``evchk_busy``
two edges after the address, the four-cycle window of recent lookups, tag writes and pending entries made at issue,
the acknowledgement after the tag write, and the cancellation compare against the channel and the queue. The back end
is abstract. A line past its lookup may finish in any cycle once its answers are in, and a held write then sends
CLOSE_INVALIDATE.

Data values are left out here. The model checks their causes instead: at a write's memory write every core copy of
the line is held and no acknowledged write-back of it is outstanding, a read that goes to memory has asked every core
that holds the line dirty, and no FILL, UPGRADE or WRITEBACK issues while a DMA line of it is past lookup. It also
checks the tag coverage, the order of DMA lines of one line and the expected messages as above, and that a retried
lookup is never left without a wake-up.

Runs
----

``make model`` builds each model with rumur on four threads, compiles it with ``cc -O2 -mcx16 -pthread``, runs it with
a five-minute limit and fails on any error, time-out or missing verdict. It runs outside CI and writes into
``build/model/``. The cycle model runs twice, as committed and with two table entries and one event-issuing core. The
figures below are from ``make -f model/model.mk model`` at commit fc5b1bf, on four threads. Times are the
verifiers' own and leave out compiling, which adds about a minute in all. The target was also seen to fail on a copy of
the message model with rule 2 undone.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - messages
     - 2 lines, 2 cores with 1 way, 2 entries (one read and one write reserved), both update modes
     - 2,488,576
     - 142 s
     - pass, liveness included
   * - pipeline
     - 2 lines, 2 cores with 1 way, 1 entry
     - 14,728,169
     - 129 s
     - pass
   * - pipeline, two entries
     - 2 lines, 1 event-issuing core, 2 entries shared between reads and writes
     - 3,121,451
     - 33 s
     - pass

What the models leave out
-------------------------

Both models were cut down to finish within five minutes. A second way per core, or a third table entry, took the
message model past eight million states in five minutes with its queue still growing. So it does not cover a line in two ways of one core,
two writes of one line in flight, or two writes of one line that both wait for W data behind one read. Rule 1 below is
written for that last case but is checked only with one such write. UPDATE_MODE is fixed within a run, and both values
are run.

The cycle model with two cores and two entries at once reached about 30 million states in five minutes, so it runs in the
two halves above, and two cores' events against two table entries are not covered together. It writes full lines in
invalidate mode only, finishes at most one DMA line per cycle, and has no liveness pass. Rumur's pass proved about
5,500 states a second against several million, so lost wake-ups are checked by the invariant instead.

Neither model covers AXI beats, the 16-cycle answer bound, forwarded-line register quotas, standby or reset.

Rules the models forced
-----------------------

These rules are what the RTL must do. Rules 1, 2 and 8 change or add to the specification, and the others make it
precise.

#. **A read goes ahead of a write that waits for W data.** Each entry keeps a bit that is set once the last W beat of
   its line is written (always set for a read). A new read whose line has a write with that bit clear is placed ahead
   of the oldest such write. It takes that write's predecessor as its own, and the read becomes the write's
   predecessor. The tail bit does not move. A write goes to memory only when its predecessor has retired, which
   normally holds at its lookup already. A write that a read was placed ahead of may be looked up and holding a core,
   and then waits before its memory write. The read returns the line as it was before that write.
#. **HOLD only where every strobe was seen set.** ``lk_req_full`` is high only when W beats already written have set
   all 32 byte strobes of the line, not when every beat of the line is in. It is never derived from the burst's
   length or size.
#. **A wake during a lookup counts.** The pending compare uses the pending table as it stands before the edge that
   loads ``lk_rsp_*``. An entry sets its wake bit on ``lk_wake`` from the edge that accepts its lookup until it takes
   a RETRY, and a RETRY with the bit set makes it eligible at once.
#. **The event-check window.** With the partition counting an entry from the edge that accepts its lookup, and
   ``evchk_busy`` two edges after the address, the window of recent lookups must cover at least two cycles. The four
   cycles specified leave two cycles of margin. A registered ``lk_req_ready`` or a later mark in the partition adds
   to the need. ``evchk_busy`` includes entries waiting after a RETRY.
#. **An event uses an answer for its own line.** The head event issues only on an ``evchk_busy`` that was computed for
   its own line, so a new head of another line waits two cycles for its answer.
#. **Cancellation.** Comparing an accepted CLOSE_INVALIDATE with the event on the channel and those queued is enough.
   The cancel bit is fixed when the event leaves the queue, since a close cannot be accepted for the line of an event
   between its issue and its acknowledgement. A cancelled event writes no tag and makes no pending entry.
#. **A read is ordered at the cores' answers.** A read goes to memory only after every snooped core has answered, and
   takes a core's DATA instead when one comes. A core may store after answering HIT, and the read then returns the
   line from before that store.
#. **B after the close.** A held core's copy is stale from the write's memory write until it accepts the closing
   message, so the port sends a write's B response only after its entry retires.
#. **The merged write.** A write goes to memory after every answer, every W beat of its line and its predecessor.
   Bytes without a strobe come from the forwarded line only where a core answered DATA, and the write then has all
   strobes. A memory error writes nothing, and RELEASE follows.
#. **Closes reach the write-back buffer.** CLOSE_UPDATE writes the DMA bytes into a line waiting in the core's
   write-back buffer, and that write-back carries the merged line. CLOSE_INVALIDATE drops it, and its WRITEBACK,
   still on the channel or queued, is cancelled.
#. **A core rule to add.** A core presents WRITEBACK in the cycle it takes the line out of its way and EVICT in the
   cycle it drops the line. If it drops a buffered line on a CLOSE_INVALIDATE before presenting the WRITEBACK, it
   presents nothing, and the stale owned tag entry is harmless.
#. **Room for every snoop message.** A lookup is issued only while every core's snoop queue has room for it, and a
   closing message is sent only on ``cl_ready``.

The following conditions never occurred in the models, and the RTL may assert them:

* An EVICT, WRITEBACK or UPGRADE finds its way's tag holding its line.
* A completion finds a pending entry of its kind, and a core has at most one pending entry per line.
* No core event issues while a DMA line of it is past lookup.
* At most one write of a line is past lookup.
* A snoop answer or a close finds its entry waiting for it.

Counterexamples
---------------

Each case lists the steps of the counterexample and the outcome the block must give. The testbench replays them as
directed cases. The failing model versions are not kept, and each case names the rule that was changed.

.. list-table::
   :header-rows: 1

   * - Case
     - Model
     - Found with
     - Fixed by
   * - ``tests/cases/model/copy_engine_same_line.txt``
     - messages
     - a read always ordered behind the tail of its line, which deadlocked
     - rule 1
   * - ``tests/cases/model/hold_data_partial_beats.txt``
     - messages
     - ``lk_req_full`` high once every beat of the line was in, so a core's dirty bytes were lost at the close
     - rule 2
   * - ``tests/cases/model/read_answer_then_store.txt``
     - messages
     - a data check that required memory to be current when the read reached it, though the behaviour is correct
     - rule 7 (check corrected)
   * - ``tests/cases/model/completion_during_lookup.txt``
     - pipeline
     - ``lk_wake`` taken only by entries already in RETRY, so the read was never looked up again
     - rule 3 (confirms the specification)
   * - ``tests/cases/model/event_check_window.txt``
     - pipeline, two entries
     - a window of one cycle, which let a FILL_OWNED issue while a read of its line was in flight
     - rule 4 (confirms the specification)

Fennel-SCU specification
========================

Fennel-SCU keeps DMA traffic coherent with the data and instruction caches of the two cores of a motor-control MCU.
Four AXI4 slave ports take DMA reads and writes from the fabric. Every line is ordered in a table of lines in flight,
looked up in duplicate copies of both cores' tags, snooped in a core that may hold it, and carried to system memory
over a 128-bit AXI4 master. The DMA side is on its own supply, VDD_SW, which the board cuts in standby while the tags
keep following the cores. What the neighbours see is in the interface document (Fennel-SCU interface); this document
says how the block does it.

The block is built in IHP SG13G2 and closes at 150 MHz (6.6667 ns) at the slow corner, 1.08 V and 125 C.

Levels and domains
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Supply
     - Contents
   * - ``fennel_scu`` (top)
     - VDD
     - ``scu_tag`` with the 12 tag macros, ``scu_event`` and ``scu_snoop`` for each core, ``scu_regs``, ``scu_power``,
       the clamps, the partition's clock gate, and the partition ``u_dma``
   * - ``fennel_dma`` (hardened partition ``u_dma``)
     - VDD_SW
     - four ``dma_port``, ``dma_order``, ``dma_stage`` with its 8 macros, ``dma_merge`` with the collection of
       forwarded lines, ``dma_master``

Every cell of the partition is on VDD_SW and every top-level cell on VDD. Both rails are 1.2 V over a shared VSS, so
no level shifters are needed. Every output of ``u_dma`` passes an always-on clamp at the top (``clamp_and``, or
``clamp_or`` for ``dma_idle``), so a switched-off partition drives zeros (``dma_idle`` one). Inputs of the partition
need no clamp.

A line through the block
------------------------

We count the edges of ``clk_sys`` from the one that loads the port's address register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register that loads
     - Unit
   * - 0
     - line operation register (address, port, direction) at the port
     - ``dma_port``
   * - 1
     - ordering result: the new entry, and the lookup request ``lk_req_*`` when the line is free
     - ``dma_order``
   * - 2
     - tag issue register, which drives the macro pins
     - ``scu_tag``
   * - 3
     - the macros sample address and control
     - tag macros
   * - 4
     - read data register beside each macro
     - ``scu_tag``
   * - 5
     - snoop request register, after parity, compare and hit decision; lookup result ``lk_rsp_*``
     - ``scu_snoop``, ``scu_tag``

So a snoop request is valid five cycles after the port register, one inside the limit of six. A write's first snoop
does not wait for its W data.

The port splits bursts into line operations, one a cycle, and offers them to ``dma_order``. The table takes one
operation a cycle from the eight requesters (each port's reads and writes) in round robin. In that cycle it compares
the line with every entry. The entry that is the youngest of its line carries a *tail* bit. If a valid tail of the same
line exists, the new entry records that entry as its predecessor and waits until it retires. Otherwise, when no older
entry waits for a lookup, the new entry goes straight to the lookup request register, which saves the selection cycle
on an idle table. Waiting entries are picked for lookup oldest first, one a cycle, while the lookup request
register is free. While the tag pipeline stalls, the pick register takes a new waiting entry each cycle and leaves
out the one it held, so a younger entry of another line can be looked up first. Order is kept only within a line.

One exception keeps a copy engine from deadlocking. Each entry has a bit that is set once the last W beat of its line
is written (always set for a read). A new read whose line has a write with that bit clear is placed ahead of the oldest
such write: the read takes that write's predecessor (or none) as its own, and becomes the write's predecessor. The
tail bit stays where it is. The read therefore returns the line as it was before that write. A write that a read was
placed ahead of may already hold a core, so a write never starts its merge while it has a predecessor.

An entry behind a read, read or write, waits only until the read's line is in its slot, that is, until the last
memory beat of the read is written or its forwarded line is copied. It does not wait for the read to retire. A read
retires only once its port has sent its R beats, in the port's R order, and that order can depend on reads that wait
behind the very entry, on another port. Behind a write, an entry waits until the write retires.
Without this rule a master that issues AW to line A, then AR to line A, and sends the W data only once the read data
is back, would wait forever.

Each entry needs a staging slot and, where the lookup may return data, a forwarded-line register in ``dma_merge``. The
slot is the entry's own number, so slots 0 to ``ORDER_ENTRIES`` - 1 of the 256 are used. A line operation enters the
table only if its port is within quota. Its lookup, which may return a core's line, issues only once a
forwarded-line register is free for it, and takes the register at issue. Until then the entry waits in the table.
Quotas: each port owns
one read entry and one write entry, and the rest are shared between ports and directions. The same holds for the
forwarded-line registers: one reserved for reads, one for each port's writes, the rest shared. A port's limits bound
the entries that wait for its W data to a few (Fennel-SCU interface, section DMA ports), so a port whose W data is
slow cannot fill the shared pool, and it never stops another port, nor its own reads.

A port's own entries are 0 to 7 (2p for port p's reads, 2p + 1 for its writes) and are used only while no shared entry
is free. The shared entries 8 to ``ORDER_ENTRIES`` - 1 are taken in turn round the table, each new one the first free
entry after the last one taken. Since a memory transaction carries its entry's number as its ID, a testbench can see
where the turn stands and place an operation in a chosen entry.

The tag pipeline reads all 12 macros at once, checks parity, compares the tag in every way of both cores and combines
the hits of each core, owned over shared. In the same stage the line is compared with the core's pending fills and
write-backs. The result goes back to the table as ``lk_rsp_kind``:

* RETRY, where a pending fill or write-back of that line exists. The entry is looked up again after ``lk_wake``,
  which pulses on every completion event. The pending compare uses the table as it stands before the completion's
  edge, so an entry records every wake from the edge that accepts its lookup on, and a RETRY that comes back with a
  wake recorded makes the entry eligible again at once.
* SNOOP, with the cores in ``lk_rsp_cores``. A read snoops every core with an owned hit (READ). A write holds the line
  in every core with any hit, with HOLD_DATA where the hit is owned and ``lk_req_full`` is low, else HOLD.
  ``lk_req_full`` is set only where all 32 strobes of the line have already been seen set in beats that were written,
  never from the burst's length or size, so a partial write whose beats are all in still collects the core's data.
* NONE otherwise. A read goes to memory at once, a write once its W data is in.

``scu_snoop`` sends the requests and registers each core's answer beats at the core channel. An answer is four
64-bit DATA beats, which ``dma_merge`` collects into a 256-bit line, or a single MISS or HIT beat. Answers pass to the
partition on the forwarding bus ``fwd_*``, one answer a cycle, shared by both cores. ``scu_link`` takes a collected
line ahead of single-beat answers, and single-beat answers of the two engines in turn, core 0 first after reset.
``dma_merge`` writes a DATA line into the entry's forwarded-line register.

When all answers of a read are in, the table either has a line from a core (the port returns it from the forwarded
register) or sends the read to memory, whose two 128-bit beats are written into the slot through port A. When all
answers of a write are in and its last W beat is written, ``dma_master`` reads the whole slot through port B, takes
each byte from the DMA where the entry's byte mask is set and from the forwarded line elsewhere, and writes the line in
two beats, with all strobes where a core's line came back and with the byte mask otherwise. After the B response the
table sends the closing message through ``cl_*``: CLOSE_INVALIDATE in invalidate mode, CLOSE_UPDATE in update mode
(the slot is read again for the DMA bytes, sent with the mask), RELEASE after an error response, which writes
nothing to memory. ``cl_done`` comes back when every held core has accepted it, and the entry retires. A write that
held no core retires at its B response, a read once its last R beat for the line is taken. The port sends a burst's B
response only once all its lines have retired, because until the close is accepted a held core's copy is stale.

Duplicate tags
--------------

Each of the 12 single-port macros is one way of one core, 256 sets deep. An entry holds the tag (bits 18:0, the line's
``addr[31:13]``), the state (bits 20:19: invalid 0, shared 1, owned 2) and even parity over bits 20:0 in bit 21. Bits
31:22 are zero. An all-zero word is a valid invalid entry, which is what the clear writes after reset, one set a cycle
across all 12 macros, 256 cycles.

Only core events write the tags. Each event names its way, so a tag write touches only that way. A snoop never writes
the tags, and the core reports no line that a snoop took away, so an entry may stay after its line is gone and draw a
snoop that the core answers with MISS. Because of such stale entries, two ways or two cores may both show a line owned.
The hit logic therefore combines all ways of a core, owned over shared, and reads snoop every core with an owned hit.

A parity error makes the way count as an owned hit of its core whatever its tag, and is logged.

Core events
-----------

``scu_event`` takes each core's events in order into a two-entry queue. The head event is checked against the DMA
lines in flight: the partition answers ``evchk_busy`` for the line on ``evchkN_addr`` (any entry of that line whose
lookup was accepted and which has not retired, entries waiting after a RETRY included), two cycles after the
address is presented. The answer is registered, so a head's line must have been shown for three cycles before the head can
issue, and a head cannot issue in the cycle after an issue, which gives each core at most one event every two
cycles. Lookups accepted in the last five cycles may not be in that answer yet, so ``scu_tag`` keeps their lines and
the issue stage holds an event of the same line back as well. The protocol model needs two cycles of this window
beyond the answer's own delay, and five leave two of margin. An event issues only on an answer computed for its own line: when the head
changes to another line it waits for the new answer. EVICT needs no check. A FILL, UPGRADE or WRITEBACK that meets a DMA line waits, and holds back its
core's later events.

So that DMA operations arriving after it cannot keep such an event waiting, ``scu_event`` raises ``evchk_hold`` from
a register while the event heads the queue and has not issued. The partition registers it beside the line and keeps a
``fenced`` flag in each entry of a held line, which a new entry takes from its compare at allocation. A fenced entry
whose lookup was never accepted is left out of the lookup pick and of the direct lookup path. Entries already looked
up, retried ones included, are never held, because the event waits for them to retire. Nor is a read placed ahead of
a write that waits for its W data (``passing``, set at allocation), because that write may have been looked up and
cannot finish before the read has its line, and a copy engine's W data may wait for the read. Once the last entry
looked up before the event retires, the busy answer falls through the table's and the event unit's registers in three
cycles, the event issues in the next slot that the lookups leave it, and it is acknowledged two cycles after that.
With nothing else competing, that is 9 cycles after a read's last R beat and 4 after a write's B response.

The issue stage of the tag pipeline is the one point where DMA lookups and core events are put in order. It takes one
operation a cycle, alternating priority between the lookup and the two cores' head events, so lookups get at least half
the slots. An event's tag write and its pending entry are made at issue, so the next lookup already sees them.

The acknowledgement leaves once the tag write is done. A WRITEBACK or UPGRADE is cancelled, writing nothing, when a
CLOSE_INVALIDATE of its line was accepted by its core from the event's first valid cycle on. ``scu_snoop`` reports each
accepted CLOSE_INVALIDATE to its core's ``scu_event``, which compares it with the event on the channel and those in
the queue.

Completion events clear the pending entry of their line and pulse ``lk_wake``. They are taken in any cycle.

Snoop channel
-------------

Each ``scu_snoop`` queues up to eight requests of the tag pipeline and sends them on ``coreN_snp_*``. The tag
pipeline issues a lookup only while both queues have room for it. Closing messages from the partition wait in one
store of four slots in ``scu_link``, shared by both cores, with an order queue per core, so ``cl_ready`` depends only
on that store. A closing message to two cores is reported done once both have accepted it. Answers come back in request
order, so the engine keeps a queue of the entries and types that it awaits, and takes an answer place at the
request's handshake.

On each core's channel a closing message goes ahead of a request until the second cycle after a request's
handshake, and requests go first after that, so the answers of requests stay back to back. A core that answers at
the 16-cycle bound can take its next request exactly four cycles after the last one, and a request that misses that
cycle costs the core an answer for good. The engine therefore loads no closing beat for that cycle, and starts no
CLOSE_UPDATE in the cycle before it, where the second beat would fall. The interface document gives the rule as the
core sees it (Fennel-SCU interface, section Core channels). Both conditions come from the engine's count of cycles
since the last request handshake, because ``snp_ready`` arrives late, and a close waits at most two cycles for them.
For example, with a request taken in cycle 0, a CLOSE_UPDATE can take cycles 1 and 2 and the next request cycle 4,
while a CLOSE_UPDATE that could have been loaded at the end of cycle 2 first appears in cycle 5.

The request channel carries at most three beats a line (a hold, then two update beats), and the response channel four.
At the sustained rate of one line every two cycles, alternating between the cores, each core's response channel is
fully busy, so neither loses a cycle to anything but data.

Line collection
---------------

The top decides which answer is forwarded and when, and the partition holds the data. Each engine keeps its
response beat register (``beat_data``, with the beat's valid, response, last DATA flag and index) at the core
channel, since it is the port register of the core's response channel. The four 64-bit collection registers of each
engine and the 256-bit forwarding register ``fwd_data`` sit in ``dma_merge``, in front of the forwarded-line
registers. These 768 flops carry nothing but core answers to DMA lines, so they belong on the switched side, and
moving them there balances the scan chains (Fennel-SCU budgets, section Scan chains). No flop was added or removed
by the move, and every register loads in the same edge as before.

The top drives the collection from its own registers. A beat register loads the collection register of its index
when it holds a DATA beat. The forwarding register loads when either engine has a line to forward, that is when an
engine holds a line or its last DATA beat flag is set, and it takes the line of the engine that ``scu_link`` picked.
Each collection register and the forwarding register runs on a clock gate of its own.

.. list-table:: A DATA answer, counted from the edge that takes its last beat at the core's pins
   :header-rows: 1

   * - Edge
     - Register that loads
     - Level
   * - 1
     - response beat register with the last DATA beat flag
     - top
   * - 2
     - forwarding register and the fourth collection register, and the forwarding sideband (``fwd_valid``,
       ``fwd_entry``, ``fwd_core``, ``fwd_dirty``)
     - partition, with the sideband at the top
   * - 3
     - forwarded-line register and answer register
     - partition

Beats 0 to 2 are written one edge after their own beat register. When both engines end a DATA answer in the same
cycle, ``scu_link`` forwards one line and holds the other for a cycle. The held line is forwarded first in the next
cycle, and only its fourth beat differs from a new line's. It comes from the fourth collection register, which took
it at edge 2, because by then the engine's beat register may already hold the first beat of its next answer. For
example, when both cores answer two READs back to back, one core's first line goes out at edge 2 and the other's at
edge 3. Bytes 24 to 31 of the second line then come from its fourth collection register, while its engine's beat
register already holds bytes 0 to 7 of the next answer. The held fourth beat is read one edge after it was written
and before it can be overwritten. The snoop request path contains no collection register, so a snoop request stays
valid five cycles after the port register.

The moved registers have no reset. After power-up they hold unknown values, which are never read.

* A collection register of beats 0 to 2 is used only when its engine forwards a line, after all four beats of the
  answer were written.
* The fourth collection register is used only while the held-line flag is set, and that flag rises in the edge in
  which the register takes the fourth beat.
* A forwarded-line register takes ``fwd_data`` only on an answer that ``fwd_valid`` and ``fwd_dirty`` mark, and those
  load in the same edge as ``fwd_data``.

Every clock gate enable and multiplexer select of the collection comes from a top register with a reset, so none is
unknown while the partition powers up. A core answers only a snoop of a DMA line in the ordering table, the DMA side
goes off only with the table empty, and an entry retires only after its answers are forwarded. The collection
registers therefore hold no live data when the clamps close, and no top register or block output reads them. The
partition's clock runs while beats arrive, because the answer's entry keeps ``dma_idle`` low from its allocation to
its retirement.

Registers, power and clocks
---------------------------

``scu_regs`` runs on ``hclk``. Settings (UPDATE_MODE, STANDBY) cross to ``clk_sys`` by a request and acknowledge
handshake with two-flop synchronizers, and status and events come back the same way. ``scu_power`` runs the standby
sequence of the interface document, drives the clamp enable (forced open while ``test_mode`` is high), the partition's
reset and its clock gate.

The partition's clock comes from an always-on clock gate at the top. It opens on any DMA port valid, or while the
partition is not idle, and closes only after ``dma_idle`` is reported with every ready low. It is kept open for three
more cycles, so the partition's event-check answer settles to idle. An address that reaches a closed gate therefore
waits one cycle more while the gate opens (Fennel-SCU interface, section DMA ports). During standby it stays
closed. In test mode, ``hclk`` flops are clocked from ``clk_sys`` through ``clock_mux``, clock gates are forced on
and the synchronized resets are held released.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
   * - ``clk_sys``
     - 6.6667 ns
     - everything but the registers
   * - ``hclk``
     - 20 ns, asynchronous to ``clk_sys``
     - ``scu_regs``
   * - shift
     - 40 ns on ``clk_sys``
     - every scan flop, in scan shift

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 12
     - 416.64 x 118.78
     - one way of one core each, behind ``tag_sram``
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 8
     - 702.83 x 136.97
     - 32 bits of every staging slot each, behind ``stage_sram``; port A writes (W beats, memory read data), port B
       reads (master, R beats); update reads take whichever port is free

Every macro output goes straight into a register at its pins, and every macro input is driven from a register whose
reset is asserted and released synchronously. ``A_DLY`` and ``B_DLY`` are tied high and the BIST inputs tied off.
The two ports of a staging macro are never given the same address in one cycle; ``stage_sram`` asserts it.

Wrappers
--------

SRAMs, clock gates, clamps, the test clock multiplexer and synchronizers are instantiated only through these modules.

.. list-table::
   :header-rows: 1

   * - Module
     - Wraps
   * - ``tag_sram``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
   * - ``stage_sram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
   * - ``clock_gate``
     - sg13g2_slgcp_1 (latch-based gate with a test enable)
   * - ``clamp_and``, ``clamp_or``
     - sg13g2_and2_1, sg13g2_or2_1, kept through synthesis
   * - ``clock_mux``
     - sg13g2_mux2_1
   * - ``sync_bit``
     - two flops of one clock
   * - ``reset_sync``
     - two flops, asynchronous assertion, synchronous release

Partition boundary
------------------

Besides the DMA ports and the memory master, which pass through the top unchanged apart from the clamps, these
signals cross between ``fennel_scu`` and ``u_dma``. All are registered on the side that drives them.

.. list-table::
   :header-rows: 1

   * - Signals
     - Direction
     - Meaning
   * - ``cfg_update_mode[3:0]``, ``cfg_quiesce``
     - into ``u_dma``
     - the ports' snoop modes; stop taking AW and AR
   * - ``dma_idle``, ``mem_error``
     - out of ``u_dma``
     - no line in flight and every ready low; a memory error response (one-cycle pulse)
   * - ``lk_req_*``
     - out, with ``lk_req_ready`` in
     - lookup of an entry: line, direction, all strobes seen
   * - ``lk_rsp_*``, ``lk_wake``
     - into ``u_dma``
     - lookup result (NONE, SNOOP with cores, RETRY); a completion event was taken
   * - ``fwd_valid``, ``fwd_entry``, ``fwd_core``, ``fwd_dirty``
     - into ``u_dma``
     - one core's answer for an entry, and whether it brings a line
   * - ``fwd_beat_*``, ``fwd_held*``, ``fwd_line_select``
     - into ``u_dma``
     - each engine's response beat and held line, and the engine whose line is forwarded (see below)
   * - ``cl_*``
     - out, with ``cl_ready``, ``cl_done_*`` in
     - closing message of an entry to its held cores, with the DMA bytes and mask in update mode; done when accepted
   * - ``evchk0_addr``, ``evchk1_addr``, ``evchk_hold[1:0]``, ``evchk_busy[1:0]``
     - both ways
     - each core's head event line, and whether that event waits to issue; whether a DMA line of it is in flight

The forwarding signals that feed the line collection come straight from the snoop engines' and ``scu_link``'s
registers. Each signal of one engine (index 0 for core 0, 1 for core 1) takes its share of the vector, from bit 0.

.. list-table:: Forwarding inputs of the partition
   :header-rows: 1

   * - Signal
     - Width
     - Driven by
   * - ``fwd_valid``, ``fwd_entry``, ``fwd_core``, ``fwd_dirty``
     - 1, 7, 1, 1
     - forwarding sideband register in ``scu_link``
   * - ``fwd_beat_data``
     - 2 x 64
     - response beat register of each engine
   * - ``fwd_beat_valid``
     - 2 x 1
     - beat valid register of each engine
   * - ``fwd_beat_resp``
     - 2 x 2
     - beat response register of each engine
   * - ``fwd_beat_index``
     - 2 x 2
     - beat index register of each engine
   * - ``fwd_beat_last``
     - 2 x 1
     - last DATA beat register of each engine
   * - ``fwd_held``
     - 2 x 1
     - held-line flag of each engine
   * - ``fwd_held_select``
     - 2 x 4
     - copies of the held-line flag, one for each 16 bits of the fourth beat
   * - ``fwd_line_select``
     - 8
     - copies of the engine select in ``scu_link``, one for each 32 bits of the line

The beat, held and select bits, 158 in all, take the place of the 256-bit line that the top forwarded before, so the
partition has 247 inputs and 367 outputs on its west edge. The ``fwd_`` prefix keeps them in the partition's group of
boundary inputs and of west pins.

Floorplan
---------

The die is 3,713.76 x 2,475.90 um (9.195 mm2, 3:2), as runs r20 and r22 laid it out, and the die-area goals keep it
(at most 9.2 mm2 for the die and 7.2 mm2 for the partition's block). The partition ``u_dma`` is a block of 2,978.88 x
2,415.42 um at x = 684.48 um (run r27; r22 had 2,979.84 um at 683.52 um), below the top's north band and
west of its east strip. West of it stands the tag column, the 12 tag macros stacked in pairs with their pins facing
the channels between them, and the tag, event and snoop logic east of the column, next to the partition's west pins.
The snoop engines' response beat registers are the exception. They are the port registers of the core response
channels and stay at the west edge beside those pins, and the ``fwd_beat_*`` bits they drive cross the tag column to
the partition. The registers, the power controller, the clock gate and the test clock multiplexer sit in a north band,
and the output clamps and the input buffers in the east strip. Core channels come in on the west edge, the DMA ports
and the memory master on the east edge, and the AHB slave, clocks, resets, supplies' control and test pins on the
north edge.

Inside the partition the eight staging macros stand in two columns of two back-to-back pairs (lower macro N, upper FS,
so both pin edges face logic, their tops 2 um apart to keep the kit's NWell and Metal2 spacing). Edge bands of 150 um lie under the lower and over the upper pairs, for the read
registers and the logic at the macros' outer pins, and the middle band between the pairs holds the ordering table and
most of the logic. The columns stand 240 um apart. The merge path lies west of the macros, facing the top's snoop
logic, with the line collection and the forwarding register next to the ``fwd_`` pins, in front of the forwarded-line
registers. The ports and the master lie east of the macros. The sizes behind this are derived in the budgets document
(Fennel-SCU budgets, section Area and outline), and the layout stages in the flow's notes.

Clocking
--------

``clk_sys`` runs the whole block at 6.6667 ns, ``hclk`` the registers at 20 ns with no phase relation. The top's
tree drives the partition's clock pin through the always-on gate, and both trees are balanced so that the
registers of the two levels see their clock within 0.3 ns of each other (Fennel-SCU budgets, section Boundary
between the levels). In shift every flop runs on ``clk_sys``.

Scan chains
-----------

Test mode gives 16 chains from ``scan_in[i]`` to ``scan_out[i]``. ``DMA_CHAINS`` is 14: the partition's chains use bits
15 to 2 and pass the top's clamps on the way out, and the top's two chains use bits 1 and 0. A chain holds the flops
of one level, so it stays in one power domain, and in shift every flop runs on ``clk_sys``. The flow stitches the
chains by location after placement, with equal counts within a level. The netlists of run r29 have 31,576 partition
flops and 4,475 top flops, and the laid-out chains hold 2,237 to 2,256 flops, 0.8% apart against the 5% allowed. The RTL ties each ``scan_out`` bit low until the flow stitches its chain.

Protocol models
---------------

The rules above were checked in two Murphi models before the RTL of ``dma_order``, ``scu_tag``, ``scu_event`` and
``scu_snoop`` was written, one of the messages and one of the pipeline cycle by cycle. The document Fennel-SCU protocol
models says what they contain and leave out, and which rules they forced: the read placed ahead of a write without its
W data, ``lk_req_full`` from strobes seen, wakes counted during a lookup, the event check window, B after the close, and
the core's rule on a write-back dropped by a close. Each counterexample is a directed case of the testbench.

Sizing
------

``ORDER_ENTRIES`` sets the table, within the range of 96 to 128 that the plan allows, and ``MERGE_LINES`` the
forwarded-line registers. A snooped write was planned to hold its entry for about 172 + S cycles, where S is the
core's answer time (at most 16), so one line every two cycles would need 94 write entries, and 98 with the four read
reserves. The workload measures 215 cycles, so the table has 112 entries and 22 forwarded-line registers. That is the
smallest table at which both the workload and the read stream hold one line every two cycles (Fennel-SCU budgets,
section Ordering table).

The scan chains bound the table from both sides. Every entry adds 97 partition flops, and the chains stay within 5%
from 105 to 119 entries when both levels may come out of synthesis 100 flops off in the worst direction (Fennel-SCU
budgets, section Scan chains). The workload and the chain window together set ``ORDER_ENTRIES`` at 112, and the
table is no longer sized by the block's cell count, which at 166,565 synthesized cells would have kept it at 96,
where the chains are 5.1% apart.

Fennel-SCU budgets
==================

Fennel-SCU is built as two levels. The always-on top ``fennel_scu`` holds the 12 single-port tag macros and the
logic that must follow the cores, and the switched partition ``fennel_dma`` holds the 8 two-port staging macros and
the DMA datapath. The sizes and margins below are derived from the requirements, the kit's LEF and Liberty views and
the fixed port lists. Figures marked *estimate* rest on cell and flop counts made before any synthesis, and the first
synthesis figures replace them.

Area and outline
----------------

Before synthesis we count cells as follows. Every flop is a scan flop with reset (sg13g2_sdfrbpq_1, 63.504 um2),
because every flop is on a chain. A logic cell is taken as six placement sites (10.886 um2), which lies between the
kit's two-input gates and its buffers and multiplexers. We add 20% to the cell area for the clock tree and for hold
and timing repair, because the 62% target holds for the routed layout. The macro areas come from their LEF outlines.

.. list-table:: Contents of each region (estimate)
   :header-rows: 1

   * - Region
     - Macros
     - Flops
     - Logic cells
     - Cells with 20% added, and macros
     - Region at 62%
   * - partition
     - 8 x 702.83 x 136.97 um = 0.770 mm2
     - 14,000 = 0.889 mm2
     - 66,000 = 0.719 mm2
     - 2.699 mm2
     - 4.354 mm2
   * - top
     - 12 x 416.64 x 118.78 um = 0.594 mm2
     - 3,000 = 0.191 mm2
     - 22,000 = 0.240 mm2
     - 1.110 mm2
     - 1.790 mm2

The core is kept two rows (7.56 um) inside the die at the north and south edges and 21 sites (10.08 um) inside at
the east and west edges, and the partition keeps the same margins inside its own outline. The smallest 3:2 die that
holds both regions is then 3,078.72 x 2,052.54 um (6.32 mm2). The requirements' estimate of 4.5 mm2 is too small for
two reasons. The two-port macro is 0.0963 mm2 rather than 0.07 mm2, and the 17,000 scan flops alone take 1.08 mm2.

Synthesis gives far more than the estimate (run r23, ORDER_ENTRIES 112): 144,701 cells and 30,042 flops in the
partition against 80,000 and 14,000, and 20,758 cells and 5,241 flops at the top against 25,000 and 3,000. Most of
the excess is register storage that the estimate left out or sized too small, as the table of units shows.

.. list-table:: Synthesized size of each unit (run r23)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - What the flops hold
   * - ``dma_order`` (ordering table)
     - 69,747
     - 7,141
     - 112 entries, each with its line, port, phase, predecessor and pending bits, and the compare of every entry
       against a new line, a completion and two core events
   * - ``dma_merge``
     - 15,760
     - 6,698
     - 20 forwarded-line registers of 256 bits with their byte masks, and the closing queue
   * - ``dma_stage`` with its 8 macro wrappers
     - 21,187
     - 5,050
     - read and write registers at every macro pin, and the slot tables
   * - ``dma_port``, 4 copies with their address splitters
     - 28,130
     - 9,464
     - two W data slots and the read slots of each port, with their IDs and counts
   * - ``dma_master``
     - 3,979
     - 1,688
     - the memory master's address queue and its W and R staging
   * - ``scu_link``
     - 5,049
     - 1,655
     - the closing store, close slots and answer turns between the tag pipeline and the partition
   * - ``scu_snoop``, 2 copies
     - 6,991
     - 2,088
     - request slots and the 64-bit answer assembly of each core
   * - ``scu_tag``, ``scu_event`` (2), ``scu_regs``, ``scu_power``
     - 7,186
     - 1,472
     - the tag pipeline's stages, the event queues with their pending fills and write-backs, registers and power
       control

Run r26 adds two forwarded-line registers (``MERGE_LINES`` = 22). Its synthesis gives ``dma_merge`` 7,238 flops,
540 more, and the partition 145,968 cells and 30,582 flops. The top has 20,703 cells and still 5,241 flops.

The move of the line collection into the partition (section Scan chains) takes 768 flops, nine clock gates and the
fourth-beat and engine multiplexers from ``scu_snoop`` and ``scu_link`` into ``dma_merge``. We take its area from
synthesis, which maps the multiplexers onto AND-OR cells rather than ``sg13g2_mux2_1``. Run r27's netlists, the
first after the move, give the partition 147,529 cells and 31,350 flops, and the top 19,036 cells and 4,473 flops.
The floorplan script sizes the regions from these netlists as the table shows.

.. list-table:: Regions sized from the synthesized netlists, before and after the move (um2 unless noted)
   :header-rows: 1

   * - Figure
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - standard cells as synthesized
     - 2,627,897
     - 2,670,661
     - 403,860
     - 358,926
   * - growth of the flops into scan flops
     - 443,904
     - 455,052
     - 76,074
     - 64,926
   * - cells with 20% for the clock tree and repair
     - 3,686,161
     - 3,750,855
     - 575,921
     - 508,623
   * - region at 62%, with the macros
     - 7,187,571
     - 7,291,916
     - 1,886,747
     - 1,778,202
   * - outline
     - 3,000.48 x 2,426.76 um
     - 3,043.68 x 2,426.76 um
     - 3,731.04 x 2,487.24 um
     - 3,731.04 x 2,487.24 um

As synthesized, the partition's cells grow by 42,764 um2 and the top's shrink by 44,934 um2, which makes 0.054 and
0.056 mm2 once the 768 moved flops become scan flops (63.504 um2 each). With the 20% allowance the partition's region
grows by 0.104 mm2 and the top's shrinks by 0.109 mm2. That widens the partition by 43.2 um at its height and leaves
the die as it is. Note that both outlines derived from r26's netlists already exceed the outline frozen at r22
(partition 2,979.84 x 2,415.42 um, die 3,713.76 x 2,475.90 um), because of the two forwarded-line registers that r26
added. The partition at 7.386 mm2 and the die at 9.280 mm2 then lie above their goals of 7.2 and 9.2 mm2.

The outline therefore stays as frozen at r22, which the die-area goals of both levels name, and the floorplan script
gives the utilization that the netlists reach in it instead of sizing the outline. Neither level is shrunk or padded:
the same netlists fill more of the same outline. With the 20% allowance, run r27's netlists planned at 63.7% of the
partition's core and 58.2% of the top's region, and run r29's, with the event hold, plan at 64.1% and 58.2%. The
20% is on the high side: r25's final partition had grown by 17% over its scan netlist. Run r27 laid the moved
netlists out in the frozen outline. The partition was 59% used when placed and 62%
after the routed ECO, and both levels routed with no router violation.

The core is divided as the first floorplan shows.

.. list-table:: Regions of the core (estimate)
   :header-rows: 1

   * - Part
     - Size (um)
     - Contents
   * - partition ``u_dma``
     - 2,239.20 x 1,976.94, from x = 769.44 at the south edge of the core
     - everything on VDD_SW, 62.0% used
   * - north band
     - full core width x 60.48 (16 rows)
     - ``scu_regs``, ``scu_power``, the clock gate and clock multiplexer, buffers of the north pins, and the clamp
       enable wire to the east strip
   * - east strip
     - 60.00 (125 sites) x 1,976.94
     - 582 output clamps with their port buffers and 864 input buffers
   * - west column
     - 759.36 x 1,976.94
     - the tag macro column (416.64 um wide) and the tag, event and snoop logic beside it

The top region as a whole is 61.5% used. The strip's cells need only 21 um of its width at 62%, and the rest takes
the repeaters and the clamp enable's tree. The 12 tag macros stack to 1,425 um, which leaves 552 um of the column's
height for seven channels against the 40 um minimum. The five channels between pairs face two macros each and get
92 um, and the two at the ends face one macro and get 46 um. An inner channel takes the read registers, issue
registers and way compare of its two macros, about 110 flops, which fill 27 um of its height at 62%.

Pins
----

The counts come from the port lists of both levels. Pins on the east and west edges use the horizontal layers
(Metal3 and Metal5, 0.42 um track pitch), and pins on the north edge use the vertical layers (Metal2 and Metal4,
0.48 um). Every group is spread over the part of the edge that faces its logic.

.. list-table:: Pins per edge
   :header-rows: 1

   * - Level
     - Edge
     - Inputs
     - Outputs
     - Total
     - Span (um)
     - Pitch (um)
     - Tracks per pin
   * - top
     - west (core channels)
     - 264
     - 358
     - 622
     - 1,977
     - 3.18
     - 7.6
   * - top
     - east (DMA ports, memory master)
     - 864
     - 582
     - 1,446
     - 1,977
     - 1.37
     - 3.3
   * - top
     - north (AHB, power, clocks, resets, test)
     - 75
     - 52
     - 127
     - 3,059
     - 24.1
     - 50
   * - partition
     - east (DMA ports, memory master)
     - 864
     - 582
     - 1,446
     - 1,977
     - 1.37
     - 3.3
   * - partition
     - west (``lk_*``, ``fwd_*``, ``cl_*``, ``evchk*``)
     - 247
     - 367
     - 614
     - 1,977
     - 3.22
     - 7.7
   * - partition
     - north (clock, reset, test, scan, settings, state)
     - 23
     - 16
     - 39
     - 2,239
     - 57.4
     - 120

The east edge binds. One pin on every third Metal3 track carries all 1,446 signals, and alternating them between
Metal3 and Metal5 leaves five free tracks between neighbours on each layer. The die's east pins should sit level
with the partition's east pins, so that each net crosses the strip in a straight line.

The partition's 614 west signals must reach the snoop and tag logic across the tag column, where the macros block
Metal1 to Metal4. Metal5 offers 4,700 tracks over the column's height and the seven channels another 1,310 tracks on
Metal3. The crossing nets take 13% of the Metal5 tracks, on top of what the power grid takes there. Before the line
collection moved into the partition, the 256-bit forwarded line made 710 west signals and 15% of the tracks.

Macro timing
------------

The macro figures are read from the kit's Liberty views at three corners. The *reference* point is a clock slew of
0.15 ns, a data slew of 0.10 ns and a 5 fF load, which is a register placed at the pins. The table maximum covers
slews up to 0.595 ns and loads up to 64 fF.

.. list-table:: Macro and flop timing from Liberty (ns)
   :header-rows: 1

   * - Cell
     - Corner
     - Clock to output, table range
     - Clock to output, reference
     - Worst setup (pin), table maximum
     - Worst hold, reference
     - Worst hold, table maximum
   * - 1P tag macro
     - slow 1.08 V 125 C
     - 5.016 to 5.435
     - 5.190
     - 0.974 (A_MEN)
     - 0.893 (A_ADDR)
     - 1.380 (A_ADDR)
   * - 1P tag macro
     - typ 1.20 V 25 C
     - 2.989 to 3.250
     - 3.093
     - 0.689 (A_MEN)
     - 0.562 (A_ADDR)
     - 0.927 (A_ADDR)
   * - 1P tag macro
     - fast 1.32 V -55 C
     - 1.841 to 2.002
     - 1.914
     - 0.505 (A_MEN)
     - 0.379 (A_ADDR)
     - 0.642 (A_ADDR)
   * - 2P staging macro
     - slow
     - 5.145 to 5.567
     - 5.319
     - 0.974 (A_MEN, B_MEN)
     - 0.996 (A_DIN, A_BM)
     - 1.380 (A_ADDR, B_ADDR)
   * - 2P staging macro
     - typ
     - 2.983 to 3.244
     - 3.086
     - 0.689 (A_MEN, B_MEN)
     - 0.562 (A_ADDR, B_ADDR)
     - 0.927 (A_ADDR, B_ADDR)
   * - 2P staging macro
     - fast
     - 1.874 to 2.034
     - 1.947
     - 0.505 (A_MEN, B_MEN)
     - 0.379 (A_ADDR, B_ADDR)
     - 0.642 (A_ADDR, B_ADDR)
   * - sg13g2_sdfrbpq_1
     - slow
     -
     - 0.370
     - 0.325 (D, reference)
     - -0.220 (D)
     -
   * - sg13g2_sdfrbpq_1
     - typ
     -
     - 0.248
     - 0.201 (D, reference)
     - -0.142 (D)
     -
   * - sg13g2_sdfrbpq_1
     - fast 1.32 V -40 C
     -
     - 0.173
     - 0.132 (D, reference)
     - -0.089 (D)
     -

The clock is 6.6667 ns with 3% setup uncertainty (0.200 ns) and 50 ps of hold uncertainty. OCV stretches late data
paths by 5% and shortens early ones by 5%. We allow 0.05 ns of skew between a macro's clock pin and the registers at
its pins, because both hang on one local branch of the tree.

.. list-table:: Read path, macro clock to the read data register, slow corner (ns)
   :header-rows: 1

   * - Term
     - Tag, reference
     - Tag, table maximum
     - Staging, reference
     - Staging, table maximum
   * - clock to output with OCV
     - 5.450
     - 5.707
     - 5.585
     - 5.845
   * - wire to the register with OCV
     - 0.021
     - 0.021
     - 0.021
     - 0.021
   * - setup of the read register
     - 0.325
     - 0.325
     - 0.325
     - 0.325
   * - uncertainty and skew
     - 0.250
     - 0.250
     - 0.250
     - 0.250
   * - slack
     - 0.621
     - 0.364
     - 0.486
     - 0.225

The read path has no room for logic, so every macro output goes straight into a register at its pins. The staging
read is the tightest path of the block, and its 0.225 ns at the table maximum is what remains with a 0.595 ns clock
slew and a 64 fF load. The tree should therefore drive the macro clock pins with a slew near the reference.

The paths into the macros are bound by hold, not setup. From an issue register beside the macro, setup at the slow
corner keeps 5.00 ns against the worst pin (A_MEN at the table maximum). Hold needs delay added at both sign-off
corners, and a fix made at one corner does not cover the other, because the deficits and the delay cells scale
alike.

.. list-table:: Hold into the macros, delay to be added (ns)
   :header-rows: 1

   * - Pin
     - Slow, reference
     - Slow, table maximum
     - Fast, reference
     - Fast, table maximum
   * - address (A_ADDR, B_ADDR)
     - 0.632
     - 1.119
     - 0.309
     - 0.572
   * - data and byte mask of the staging macro
     - 0.735
     - 0.941
     - 0.277
     - 0.394
   * - enables (A_MEN)
     - 0.161
     -
     - 0.146
     -

One or two sg13g2_dlygate4sd3_1 cells (0.65 ns at slow) on each macro input net cover this. Even 1.3 ns of added
delay leaves the input paths more than 3.6 ns of setup slack. Where one issue register fans out to several macros,
the delay goes ahead of the fan-out.

Boundary between the levels
---------------------------

Every signal between ``fennel_scu`` and ``u_dma`` is registered on the side that drives it, and every output of
``u_dma`` passes a clamp (sg13g2_and2_1, 0.187 ns at slow into 5 fF). The partition's clock passes the top's clock
gate and then the partition's own tree, which the top's tree builder sees only through the partition's timing model.
The top's flow therefore delays the partition's clock pin until the partition's measured mean insertion meets the
top's registers at the slow corner (the flow's notes, section Clock tree and hold). We allow 0.3 ns of skew
between the levels for what remains: the fast corner, at which the two trees scale apart (0.113 ns in run r32), and
the spread of each tree. A wire between the levels runs up to 1.2 mm across the west column, and we give it 0.8 ns
with repeaters.

.. list-table:: Crossings at the slow corner (ns)
   :header-rows: 1

   * - Term
     - Partition to top
     - Top to partition
     - DMA port input to partition
     - Partition to DMA port output
   * - launch clock to Q with OCV
     - 0.389
     - 0.389
     - port input delay 3.300
     - 0.389
   * - wire inside the partition with OCV
     - 0.105
     - 0.105
     - 0.105
     - 0.105
   * - clamp with OCV
     - 0.196
     -
     -
     - 0.196
   * - input buffer or port buffer (sg13g2_buf_4 into 20 fF) with OCV
     -
     -
     - 0.215
     - 0.215
   * - wire at the top with OCV
     - 0.840
     - 0.840
     - 0.053
     - 0.053
   * - capture setup, or port output delay
     - 0.325
     - 0.325
     - 0.325
     - 3.300
   * - uncertainty and skew between the levels
     - 0.500
     - 0.500
     - 0.500
     - 0.500
   * - left for logic
     - 4.311
     - 4.507
     - 2.169
     - 1.909

The partition's constraints split these paths at its pins as follows. Its outputs to the top get an output delay of
5.0 ns, which leaves the partition 1.47 ns from its clock to the pin (0.49 ns used) and the top 3.34 ns of logic
after the clamp. The lookup requests (``lk_req_*``) and the closing messages (``cl_*``) get 4.5 ns instead. Their
registers lie in the ordering table and the merge path, up to 1.2 mm from their pins, and missed by 0.14 ns at 5.0
(run r25), while their top registers take them through the clamp with little or no logic, which left 1.7 to 2.8 ns
unused on r24's routes. Its inputs from the top get an input delay of 3.0 ns, which covers the top's register, wire and
skew (1.53 ns) and leaves the partition 3.04 ns of logic before its first register. Its DMA port and memory master
pins get 3.9 ns on inputs and 4.1 ns on outputs, which is the requirements' 3.3 ns plus the strip's buffers and
clamps and the skew between the levels. The skew counts there too, because the top's port budgets are measured from
the mean clock arrival at the top's own registers.

Hold between registers of the two levels needs no added delay. At slow, the launch register's early clock to Q (0.342 ns) exceeds
the 0.130 ns that the capture flop's hold, the hold uncertainty and 0.3 ns of skew ask for. At fast the skew
shrinks with the tree's delays to about 0.14 ns, and 0.161 ns of clock to Q covers the 0.10 ns needed. The DMA ports
and the memory master's inputs are another matter, because the die's ports have no register ahead of them. Their
hold delay against the skew has to stand somewhere, and in the 40 um east strip beside the clamps and port buffers
it overflowed the top's global route (run r25). Those inputs therefore get a minimum input delay of -0.3 ns, and
the partition pads them itself. Their outputs keep 0.0 and the top's pads, since padding them inside took setup
from registers up to 1.5 mm from their pins.

The inputs of the line collection follow the same budget. The ``fwd_beat_*`` bits start at the snoop engines'
response beat registers, which stand at the west edge beside the core response pins, so they cross the whole tag
column to the partition's west pins. That crossing is the 0.84 ns wire at the top in the table above, within the
top's 1.53 ns share, and ``fwd_held*`` and ``fwd_line_select``, which start in the snoop logic nearer the pins, are
held to the same share. Inside the partition these paths end as follows.

.. list-table:: Paths from the top's registers into the line collection
   :header-rows: 1

   * - From
     - Logic inside the partition
     - Captured by
   * - response beat register
     - none
     - collection register
   * - response beat register
     - two 2:1 multiplexers (held or live fourth beat, then engine)
     - forwarding register
   * - held-line select copies
     - select buffering for 16 bits a copy, two multiplexers (held or live fourth beat, then engine)
     - forwarding register
   * - engine select copies
     - select buffering for 32 bits a copy, one multiplexer
     - forwarding register
   * - beat valid, response and index
     - decode of DATA and the beat index
     - enable of a collection clock gate
   * - held-line and last-beat flags
     - four-input OR
     - enable of the forwarding clock gate

The clock gate enables are the tightest of these on the layout, because a gate sees the clock earlier than the
flops behind it. Even with 0.5 ns of branch delay, a decode of two gate levels leaves more than 2 ns of the 3.04 ns.
Synthesis, with ideal clocks, reads 1.80 ns of slack on the worst of these paths, from ``fwd_line_select`` to
``fwd_data``. Hold needs no added delay, by the same figures as the other crossings. The widest crossing before the
move, the 256-bit line into all 22 forwarded-line registers, is now a path inside the partition from a register
placed beside them.

Ordering table
--------------

A snooped write holds its entry for about 172 + S cycles, of which 160 are the worst-case memory round trip and
about 12 are the lookup, the answer's collection, the merge and the closing message. S is the core's answer time,
at most 16 cycles, so the lifetime is at most 188 cycles. One line every two cycles then needs 188 / 2 = 94 entries
holding writes. Each port also owns one read entry, which writes can never use, so the table needs 94 + 4 = 98
entries. The requirements' plan of 96 entries falls short.

The workload measures more than this plan. With the close rule of the snoop channel and 22 forwarded-line registers
(run r26), a snooped write lives 215 cycles: 1 waiting for its lookup, 4 in the tag pipeline, 26 for its snoop and
answer, 2 for its merge, 168.5 for its B response, 2 until its close is picked, 9.5 closing and 2 to retire. The B
wait is the memory's 160 cycles, the W beats after the merge and two response registers. One line every two cycles
then needs 107.5 entries holding writes, so the table needs 112 with the four read reserves. A read stream's entry
lives about 188 cycles when it hardly waits for the master's AR register (lookup, round trip and the port's R
beats), so reads need about 94 entries, and the table 98 with the four write reserves. The stream measures 498 at
98 entries and 500 from 100 entries on.

.. list-table:: Sustained rate against table size, measured with 22 forwarded-line registers (run r26)
   :header-rows: 1

   * - ``ORDER_ENTRIES``
     - Entries open to writes
     - Workload (lines per kilocycle)
     - Read stream (lines per kilocycle)
   * - 96
     - 92
     - 426
     - 492
   * - 98
     - 94
     - 436
     - 498
   * - 100
     - 96
     - 444
     - 500
   * - 104
     - 100
     - 462
     - 500
   * - 108
     - 104
     - 481
     - 500
   * - 110
     - 106
     - 491
     - 500
   * - 111
     - 107
     - 497
     - 500
   * - 112
     - 108
     - 500
     - 500
   * - 116
     - 112
     - 500
     - 500
   * - 120
     - 116
     - 499
     - 500
   * - 128
     - 124
     - 489
     - 500

The goal is min(500, entries x 1000 / 160), which is 500 over the whole range. ``ORDER_ENTRIES`` is 112, the
smallest size at which both streams hold 500. The scan chains, with their margin, allow 105 to 119 entries (section
Scan chains), so 112 meets both. The writes then use 107.5 of the 108 entries open to them, so the
table has no margin, and a memory round trip longer than 160 cycles lowers the rate at once. Above 116 entries the
rate falls again, because the extra lines wait for a forwarded-line register before their lookup (12 cycles at 120
entries, 31 at 128) and reach their cores after the answer slot.

A write also holds a forwarded-line register from its lookup's issue until the master reads and merges its slot.
Counting from the pipeline edges, the snoop request leaves 4 cycles after allocation, the first answer beat up to S
cycles later, the four beats and the forwarding take 5 more, and the slot read and merge 4 more. That is 13 + S = 29
cycles if the line's W beats are in by then. The workload measures 36, because a snoop also waits for its core's
slot in the engine's queue, so one line every two cycles holds 18 registers. ``MERGE_LINES`` is 22. Register 0 is
kept for reads and registers 1 to 4 for each port's writes, so writes may use 21, and the workload holds 18 of them
in 99.5% of cycles. With 20 registers (19 open to writes) a line often found none open to its port, waited for its
lookup and reached its core after the answer slot. The workload then lost 147 answer slots in 4,000 cycles and
sustained 490 lines per kilocycle (run r23).

Bandwidth and occupancy
-----------------------

These figures hold at the sustained rate of one line every two cycles, with the lines alternating between the two
cores, so each core sees one line every four cycles.

.. list-table:: Occupancy at the sustained rate
   :header-rows: 1

   * - Resource
     - Use per line
     - Slots per line
     - Occupancy
   * - staging macro, snooped write
     - port write, master read, update read
     - 4 (2 ports x 2 cycles)
     - 75%
   * - staging macro, read from memory
     - memory data write, read for the R beats
     - 4
     - 50%
   * - tag pipeline
     - one lookup
     - 2 cycles
     - 50% lookups, the rest for core events
   * - a core's request channel, update mode
     - HOLD_DATA, two CLOSE_UPDATE beats
     - 4 cycles
     - 75%
   * - a core's request channel, invalidate mode
     - HOLD_DATA, CLOSE_INVALIDATE
     - 4 cycles
     - 50%
   * - a core's response channel
     - four DATA beats
     - 4 cycles
     - 100%
   * - forwarding bus ``fwd_*``
     - one answer
     - 2 cycles
     - 50%
   * - memory master W channel
     - two 128-bit beats
     - 2 cycles
     - 100%
   * - one DMA port's W channel, four ports streaming
     - up to four 64-bit beats
     - 8 cycles
     - up to 50%

Because the response channel and the master's W channel are fully busy, neither may lose a cycle to anything but
data. A single port can deliver at most one full line every four cycles, so the sustained rate of full lines needs
at least two ports.
Core events get the tag pipeline's other half, which is far above what two cores missing every 20 cycles need (a
fill and an eviction each, 0.2 slots a cycle for both).

Scan chains
-----------

The 16 chains must be balanced within 5%, and no chain may mix the levels. With k chains at the top and 16 - k in
the partition, the partition-to-top flop ratio must lie within 5% of (16 - k) / k.

.. list-table:: Flop ratio windows
   :header-rows: 1

   * - Top chains k
     - Partition chains
     - Ratio window
   * - 2
     - 14
     - 6.67 to 7.35
   * - 3
     - 13
     - 4.13 to 4.55
   * - 4
     - 12
     - 2.86 to 3.15

The first estimate, 14,000 partition flops against 3,000 at the top, gave 4.67 and lay in no window, so the
synthesized counts decide. Run r26 counts 30,582 partition flops against 5,241 at the top, a ratio of 5.84, which
lies in no window either. The 13 partition chains would hold 2,352 or 2,353 flops and the 3 top chains 1,747, 34.7%
apart. An ordering entry costs 97 partition flops, 61 in the table (line 27, phase 4, tag 6, predecessor 7, port 2,
pending cores 2, held cores 2 and eleven single bits) and 36 in the staging buffer's byte mask (32 mask and 4 fresh
bits). Over the allowed 96 to 128 entries the ratio therefore moves only between 5.54 and 6.13, and the table size
alone reaches no window. The window of three top chains would need the partition below 23,850 flops at that top.

We therefore move the collection of forwarded lines into the partition (Fennel-SCU specification, section Line
collection). Each snoop engine's four 64-bit collection registers (512 flops for both) and the 256-bit forwarding
register of ``scu_link`` go into ``dma_merge``. They have no reset and every bit of them is read, so synthesis keeps
all 768, and no flop is added anywhere.

.. list-table:: Synthesized flops by unit, ``ORDER_ENTRIES`` 112, ``MERGE_LINES`` 22
   :header-rows: 1

   * - Unit
     - Before the move (r26)
     - After the move (r27)
   * - ``scu_snoop``, 2 copies
     - 2,088
     - 1,576
   * - ``scu_link``
     - 1,655
     - 1,399
   * - rest of the top
     - 1,498
     - 1,498
   * - top
     - 5,241
     - 4,473
   * - ``dma_merge``
     - 7,238
     - 8,006
   * - rest of the partition
     - 23,344
     - 23,344
   * - partition
     - 30,582
     - 31,350
   * - ratio
     - 5.84
     - 7.01

The ratio of 7.01 lies in the window of two top chains, so ``DMA_CHAINS`` is 14. In run r27's netlists the 14
partition chains hold 2,239 or 2,240 flops and the 2 top chains 2,236 or 2,237, which is 0.2% apart. A chain of 2,240 flops loads in
89.6 us at the 25 MHz shift clock.

Other moves were weighed at 112 entries and found worse.

.. list-table:: Other moves
   :header-rows: 1

   * - Move
     - Flops
     - Ratio
     - Why not
   * - the forwarding register alone, with or without its sideband
     - 256 or 266
     - 6.19 or 6.20
     - reaches no window
   * - data and masks of the four closing store slots in ``scu_link`` into the partition
     - 1,152
     - 7.76
     - above the window, and the update bytes for the cores would come from switched registers through 576 clamped
       outputs in place of 288
   * - closing pipeline, queue and ``cl_*`` register of ``dma_merge`` to the top, for three top chains
     - 1,209
     - 4.554
     - just above the window, and it puts state that only the switched side uses on the always-on rail
   * - snoop request queues and the awaited and single-beat answer queues
     - about 1,000
     -
     - the top's snoop channel and answer credits would depend on switched registers
   * - collecting the beats straight into the forwarded-line registers
     - 768 fewer in all
     -
     - removes registers to meet a check instead of moving them

One top flop weighs about seven partition flops here, so the top's count sets the margin. Each entry fewer takes
97 flops off the partition and none off the top. An arrangement passes when its longest chain is at most 1.05 times
its shortest, and we test each table size also with both levels 100 flops off in the worst direction, which
synthesis of a later change may well bring.

.. list-table:: Chains of 14 and 2 against ``ORDER_ENTRIES``, with run r27's top of 4,473 flops
   :header-rows: 1

   * - ``ORDER_ENTRIES``
     - Partition flops
     - Ratio
     - Partition chains
     - Spread
     - Top counts that pass
     - Worst spread, both levels 100 flops off
     - Result
   * - 96
     - 29,798
     - 6.66
     - 2,128 to 2,129
     - 5.1%
     - 4,056 to 4,468
     - 7.8%
     - fails
   * - 100
     - 30,186
     - 6.75
     - 2,156 to 2,157
     - 3.8%
     - 4,110 to 4,526
     - 6.4%
     - fails the margin
   * - 104
     - 30,574
     - 6.84
     - 2,183 to 2,184
     - 2.5%
     - 4,160 to 4,584
     - 5.1%
     - fails the margin
   * - 105
     - 30,671
     - 6.86
     - 2,190 to 2,191
     - 2.2%
     - 4,174 to 4,598
     - 4.8%
     - passes
   * - 108
     - 30,962
     - 6.92
     - 2,211 to 2,212
     - 1.2%
     - 4,214 to 4,642
     - 3.8%
     - passes
   * - 112
     - 31,350
     - 7.01
     - 2,239 to 2,240
     - 0.2%
     - 4,268 to 4,700
     - 2.8%
     - passes
   * - 116
     - 31,738
     - 7.10
     - 2,267
     - 1.4%
     - 4,320 to 4,760
     - 4.1%
     - passes
   * - 119
     - 32,029
     - 7.16
     - 2,287 to 2,288
     - 2.3%
     - 4,360 to 4,802
     - 5.0%
     - passes
   * - 120
     - 32,126
     - 7.18
     - 2,294 to 2,295
     - 2.6%
     - 4,372 to 4,816
     - 5.3%
     - fails the margin
   * - 128
     - 32,902
     - 7.36
     - 2,350 to 2,351
     - 5.1%
     - 4,480 to 4,934
     - 7.9%
     - fails

The chains pass from 97 to 127 entries at the synthesized counts, and from 105 to 119 entries under the margin test.
The workload needs at least 112 entries (section Ordering table), so the chain window and the workload together set
``ORDER_ENTRIES`` at 112. There the top may come out 227 flops higher or 205 lower, or the partition about 1,500
flops either way, and the chains still pass. This replaces the plan's rule of sizing the table within 96 to 128 to
come nearest 105,000 cells. Run r27's synthesis gave 166,565 cells in all (147,529 in the partition and 19,036 at
the top), and r29's gives 168,734 (149,659 and 19,075), so that rule would keep 96 entries, where the chains are
5.1% apart and the workload reaches only 426 lines per kilocycle.

Static IR drop
--------------

The limit is 2% per rail at 1.25 times peak power, and the sustained workload is the peak. Static drop scales with
current, so at workload power each rail may drop 2% / 1.25 = 1.6%. VDD_SW is fed through the top's TopMetal2 to
the partition's TopMetal1 pins, and VSS is shared and joined in metal, so on those rails the drops of the two
levels add. Each level is therefore held to 0.8% (9.6 mV at 1.2 V) at workload power. VDD feeds the top alone and
could take 1.6%, but it is held to the same 0.8%, which keeps one limit per level.

Sign-off analyses the top with the partition as one cell, whose whole current enters its VDD_SW pins along the
partition's centre row (y = 1,215 um). The taps stand on the TopMetal2 straps at y = 589 and 1,789 um, so the
current runs 600 um north and south through the partition's 59 TopMetal1 pins, and the TopMetal2 straps only spread
it along x. A 2.2 um pin (0.021 ohm a square) is 5.7 ohm over 600 um, and 59 of them in each direction give
0.049 ohm, which at 172 mA (206 mW) is 8.4 mV. The tap straps add about 2.5 mV, for the 10.7 mV (0.892%) that
sign-off read in run r29. At 4.4 um the pins give 4.2 mV, about 6.7 mV (0.56%) in all, so the pins are 4.4 um
wide. Sign-off reads 0.728% in run r30, for a reason of its analysis that the integration notes give (section
Static IR drop). The cells draw their current over the partition's whole height, so in the chip the pins carry less than in
this analysis. The taps at a quarter and three quarters of the partition's height give that spread current its
shortest paths.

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

Run r25 adds two forwarded-line registers (``MERGE_LINES`` = 22). Its synthesis gives ``dma_merge`` 7,238 flops,
540 more, and the partition 145,968 cells and 30,582 flops. The top has 20,703 cells and still 5,241 flops.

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
     - 343
     - 367
     - 710
     - 1,977
     - 2.78
     - 6.6
   * - partition
     - north (clock, reset, test, scan, settings, state)
     - 22
     - 15
     - 37
     - 2,239
     - 60.5
     - 126

The east edge binds. One pin on every third Metal3 track carries all 1,446 signals, and alternating them between
Metal3 and Metal5 leaves five free tracks between neighbours on each layer. The die's east pins should sit level
with the partition's east pins, so that each net crosses the strip in a straight line.

The partition's 710 west signals must reach the snoop and tag logic across the tag column, where the macros block
Metal1 to Metal4. Metal5 offers 4,700 tracks over the column's height and the seven channels another 1,310 tracks on
Metal3. The crossing nets take 15% of the Metal5 tracks, on top of what the power grid takes there.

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
We allow 0.3 ns of skew between the levels for that mismatch. A wire between the levels runs up to 1.2 mm across the
west column, and we give it 0.8 ns with repeaters.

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
after the clamp. Its inputs from the top get an input delay of 3.0 ns, which covers the top's register, wire and
skew (1.53 ns) and leaves the partition 3.04 ns of logic before its first register. Its DMA port and memory master
pins get 3.9 ns on inputs and 4.1 ns on outputs, which is the requirements' 3.3 ns plus the strip's buffers and
clamps and the skew between the levels. The skew counts there too, because the top's port budgets are measured from
the mean clock arrival at the top's own registers.

Hold across the boundary needs no added delay. At slow, the launch register's early clock to Q (0.342 ns) exceeds
the 0.130 ns that the capture flop's hold, the hold uncertainty and 0.3 ns of skew ask for. At fast the skew
shrinks with the tree's delays to about 0.14 ns, and 0.161 ns of clock to Q covers the 0.10 ns needed.

Ordering table
--------------

A snooped write holds its entry for about 172 + S cycles, of which 160 are the worst-case memory round trip and
about 12 are the lookup, the answer's collection, the merge and the closing message. S is the core's answer time,
at most 16 cycles, so the lifetime is at most 188 cycles. One line every two cycles then needs 188 / 2 = 94 entries
holding writes. Each port also owns one read entry, which writes can never use, so the table needs 94 + 4 = 98
entries. The requirements' plan of 96 entries falls short.

The workload measures more than this plan. With the close rule of the snoop channel and 22 forwarded-line registers
(run r25), a snooped write lives 215 cycles: 1 waiting for its lookup, 4 in the tag pipeline, 26 for its snoop and
answer, 2 for its merge, 168.5 for its B response, 2 until its close is picked, 9.5 closing and 2 to retire. The B
wait is the memory's 160 cycles, the W beats after the merge and two response registers. One line every two cycles
then needs 107.5 entries holding writes, so the table needs 112 with the four read reserves. A read stream's entry
lives about 188 cycles when it hardly waits for the master's AR register (lookup, round trip and the port's R
beats), so reads need about 94 entries, and the table 98 with the four write reserves. The stream measures 498 at
98 entries and 500 from 100 entries on.

.. list-table:: Sustained rate against table size, measured with 22 forwarded-line registers (run r25)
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
smallest size at which both streams hold 500. The writes then use 107.5 of the 108 entries open to them, so the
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

The estimate of 14,000 partition flops against 3,000 at the top gives 4.67, which is 2.6% above the window of three
top chains (``DMA_CHAINS`` = 13) and inside no window. Landing in it needs about 350 fewer partition flops or 80
more at the top. Each ordering entry carries at least its line address and byte mask (59 flops). If the estimate
was made at 112 entries, six entries fewer (``ORDER_ENTRIES`` = 106) would do it, still above the 98 that throughput needs. Moving the forwarded-line
registers to the top (5,632 flops at ``MERGE_LINES`` = 22) gives 0.97, which is in no window either. The first
synthesis counts decide. A chain then holds about 1,060 flops and loads in 42 us at the shift clock.

The synthesis of run r25 counts 30,582 partition flops against 5,241 at the top (30,042 in run r20), a ratio of
5.84, which lies in no window. The partition's flops are twice the estimate, most of them in the ordering table, the
staging path and the 32 read operations of each port. The 13 partition chains would hold 2,352 or 2,353 flops and
the 3 top chains 1,747, so the chains would be 34.7% apart (32.3% with r20's 2,310 or 2,311). The window of two top
chains needs the ratio between 6.67 and 7.35, which is about 660 flops fewer at the top or 4,380 more in the
partition, and the window of three needs it below 4.55, about 1,480 flops more at the top or 6,740 fewer in the
partition. Neither can be reached with ``ORDER_ENTRIES`` inside 96 to
128 alone, and the move of registers between the levels that reaches one is the next change of the chain plan.

Static IR drop
--------------

The limit is 2% per rail at 1.25 times peak power, and the sustained workload is the peak. Static drop scales with
current, so at workload power each rail may drop 2% / 1.25 = 1.6%. VDD_SW is fed through the top's TopMetal2 to
the partition's TopMetal1 pins, and VSS is shared and joined in metal, so on those rails the drops of the two
levels add. Each level is therefore held to 0.8% (9.6 mV at 1.2 V) at workload power. VDD feeds the top alone and
could take 1.6%, but it is held to the same 0.8%, which keeps one limit per level.

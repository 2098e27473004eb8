r23: where the sustained workload loses its 2%
===============================================

The workload sustains 490 lines per kilocycle against the goal of 500, with ``ORDER_ENTRIES`` at 112. In r23 we
bound a monitor into the testbench and measured, cycle by cycle over the workload's window, what every unit on a
line's way holds and why each lost cycle was lost. The same was done for the read stream of the ``flow`` run. We
then measured candidate fixes on patched copies of the RTL, so nothing in ``rtl/`` changed.

What was run
------------

``tests/occupancy.sh`` builds the bench as sign-off does (the simulator's binary build, two-state, with the kit's
SRAM and cell models) from a committed revision, binds ``tests/cases/occupancy_monitor.sv`` into it and runs
``+test=workload`` and ``+test=flow``. The monitor writes one line a cycle, and the script reduces it over the
bench's own window: cycles 7037 to 11037 of the workload (from its ``workload_start_ns`` and ``workload_end_ns``)
and cycles 6057 to 8057 of the flow run, the read stream's 2,000 cycles from 400 cycles after it sets the memory to
160 cycles. Every figure below is r23's, on the sources of baa3f4f::

    REV=baa3f4f THREADS=4 bash tests/occupancy.sh all
    REV=baa3f4f THREADS=4 bash tests/occupancy.sh workload CHANGE.diff

Each trial applied one change to a copy of the sources in ``build/occupancy/``. A workload line's core is taken
from its address (bit 16, as the bench lays the workload out), and a core's *slot* is a cycle in which the core
model would take a snoop that needs an answer. With every answer at the 16-cycle bound, each unused slot is an
answer beat that never comes, 15 cycles later.

Occupancy in the workload
-------------------------

.. list-table:: Workload, 4,000 cycles, 490.6 lines per kilocycle
   :header-rows: 1

   * - Resource
     - Size
     - Mean
     - Max
     - Notes
   * - ordering entries
     - 112, of which 108 open to writes
     - 107.5
     - 108
     - 108 in half of the cycles, 107 in the other half
   * - staging slots
     - the entry's own slot
     - 107.5
     - 108
     - slots 112 to 255 are never used
   * - forwarded-line registers
     - 20, of which 19 open to writes
     - 17.8
     - 19
     - 19 in 14.0% of cycles, 18 in 52.0%
   * - staging macro ports A and B, busy pairs of 4
     - 4 and 4
     - 2.88 and 3.01
     - 4 and 4
     - 72% and 75%
   * - tag pipeline issue slot
     - one a cycle
     - 49.0% lookups
     -
     - no core events in the window, never held for snoop queue room
   * - master AW and W
     -
     - valid 49.0% and 98.1%
     -
     - neither ever waits for its ready
   * - master line queue
     - 4 lines
     - 3.13
     - 4
     -
   * - memory writes in flight
     -
     - 81.2
     - 83
     -
   * - core 0 request channel
     -
     - snoops 24.5%, close beats 49.0%
     -
     - valid without ready 25.3%
   * - core 1 request channel
     -
     - snoops 24.5%, close beats 49.1%
     -
     - valid without ready 25.2%
   * - core 0 and 1 response channels
     -
     - 98.1% and 98.2%
     -
     -
   * - snoop queues of core 0 and 1
     - 8 each
     - 0.78 and 0.71
     - 3 and 3
     - empty in 33.6% and 38.9% of cycles
   * - answers awaited, each core
     - 8
     - 4.91
     - 5
     -
   * - closing store
     - 4
     - 2.78
     - 4
     - full in 9.5% of cycles, ``cl_valid`` without ``cl_ready`` 1.0%
   * - forwarding bus
     - one answer a cycle
     - 49.0%
     -
     -

By Little's law (mean count over the allocation rate of 0.491 a cycle) an entry lives 218.9 cycles: 3.0 waiting for
its lookup, 4.8 in the tag pipeline, 26.2 for its snoop and answers, 2.0 for its merge, 168.3 for its B response,
2.0 for its close to be picked, 10.7 closing and 2.0 to retire. The B wait is the memory's 160 cycles, 6.4 from the
merge job to the last W beat and two response registers.

Stall breakdown
---------------

The script's lines for the workload window::

    alloc_why: taken 1964 no_room 2036 reads_held 0 no_operation 0
    lookup_why: none waiting 921, issued 1609 no_merge_line 571 tag_not_ready 0 pick 899
    slot0_why: no slot 2946, used 981 close_ahead 49 no_credit 0 tag_pipeline 24 no_merge_line 0 ...
    slot1_why: no slot 2944, used 982 close_ahead 54 no_credit 0 tag_pipeline 20 no_merge_line 0 ...
    lines written 1962, lines read 0, per kilocycle 490.6 and 0.0

* Allocation. 1964 of the 4,000 cycles took a line. In each of the other 2036 a port offered a write and no entry
  was free. No cycle lacked an offer and none was held by the read rule.
* Lookup. Lines waited for their lookup in 3079 cycles. The lookup issued in 1609, no forwarded-line register was
  open to the line's port in 571, and the line sat its cycle in the pick register in 899. The tag pipeline's ready
  was never low.
* Core slots. 1963 slots were used and 147 lost (73 of core 0, 74 of core 1). In 103 a snoop was queued in the
  engine while a close beat held the channel, and in 44 the snoop was still in the tag pipeline. 147 answer beats
  are 36.75 lines, 9.2 a kilocycle, which is the whole gap between 490.6 and 500.

The 147 lost slots come in 105 episodes of one to four slots. In 72 of them a snoop waits behind a close all along,
69 times for a single slot, as here for core 0 (H is a snoop taken, C a close beat, q the snoops queued in the
engine, and the slot of cycle 8249 is lost)::

    8245 H1 C0 q0     snoop taken, next slot at 8249
    8246 H0 C1 q0     CLOSE_UPDATE, first beat
    8247 H0 C1 q0     second beat; no snoop queued, so the next close starts
    8248 H0 C1 q1     snoop arrives, next close's first beat
    8249 H0 C1 q1     its second beat takes the slot
    8250 H1 C0 q0     snoop taken a cycle late

Cause
-----

At 500 lines a kilocycle each core's response channel is fully busy, and so is its request channel: a snoop, two
CLOSE_UPDATE beats, and the cycle in which the next snoop waits for the core. A core takes a snoop only when its
answer can start within 16 cycles, which with every answer at the bound is exactly four cycles after the last one.
A snoop that reaches the channel after that cycle costs its core an answer beat for good.

Snoops come late because the forwarded-line registers run out, and because the table, full in every cycle, lets a
line in only as another retires, so no snoop is held in reserve. A snooped write holds its register from the lookup
to the merge, 36 cycles here (4.8 + 26.2 + 2.0 and the 3-cycle merge read) against the 13 + S = 29 of the budgets
document (Fennel-SCU budgets, section Ordering table). The extra cycles are the snoop's wait for its core's slot in
the engine's queue and on the channel, and the forwarding registers. At 0.49 lines a cycle that is 17.8 of the 19
registers that writes may use, so a line regularly finds none open to its port, waits for its lookup and reaches
its core after the slot. The snoop engine then makes the loss larger. In the second cycle after a snoop's handshake
it starts a waiting close when no snoop is queued yet, and a CLOSE_UPDATE is two beats, so a snoop that arrives a
cycle later finds the slot taken by the close's second beat.

The table is full as well, but it is not what sets the rate. With 120 entries the trial gives 479 (478 in the
earlier trial), and with 128 it gives 467. The extra lines wait for a register (23.2 and 45.2 cycles in lookup wait,
no register in 1026 and 1093 cycles), every lookup then passes the registered pick instead of going straight from
allocation, and a freed register goes to the oldest waiting line whichever core it belongs to, so one core's
snoops bunch up while the other's arrive late. Lost slots rise to 325 and 511.

Fix
---

We propose two changes, which reach 500 only together.

#. ``MERGE_LINES`` 22 instead of 20 in ``fennel_pkg``. That is two more 256-bit forwarded-line registers with their
   owner and flags, about 530 flops, 1.8% of the 30,042 that r20's synthesis gave the partition.
#. In ``scu_snoop``, no close beat is loaded for the slot four cycles after a snoop's handshake, and no
   CLOSE_UPDATE starts in the cycle before it, where its second beat would land on the slot. Both conditions come
   from registers, so the channel's late ``snp_ready`` path is not touched, and a close waits at most two cycles.
   The channel's rule in the specification (Fennel-SCU specification, section Snoop channel) changes with it::

       assign close_fits = (request_age != 2'd2) & ~((request_age == 2'd1) & head_update);
       assign close_wins = update_half | (close_available & close_fits & ~(request_due & queued_available));
       assign load_close = out_free & ~update_half & close_available & close_fits
                           & ~(request_due & queued_available);

With both, the trial writes 2,000 lines in the window (500.0 a kilocycle), loses no slot, holds 18 registers in
99.5% of cycles and never waits for a lookup. Its entries live 215.0 cycles. All twelve runs of the bench pass on
the patched copy.

That leaves the table with no margin: 215.0 cycles at one line every two cycles is 107.5 of the 108 entries open to
writes. If that margin is wanted, ``MERGE_LINES`` 24 with ``ORDER_ENTRIES`` 116 also gives 500.0 with no lost slot
and no logic change (lifetime 223 cycles, 21.6 registers), at about 1,060 flops for the registers and four more
entries. All twelve runs pass on that copy too.

.. list-table:: Workload trials, r23
   :header-rows: 1

   * - Change against baa3f4f
     - Lines per kilocycle
     - Lost slots
     - Entry lifetime (cycles)
     - Lookup wait (cycles)
     - Registers, mean and max
   * - none
     - 490
     - 147
     - 218.9
     - 3.0
     - 17.8, 19
   * - ``ORDER_ENTRIES`` 120
     - 479
     - 325
     - 240.8
     - 23.2
     - 18.1, 19
   * - ``ORDER_ENTRIES`` 128
     - 467
     - 511
     - 263.8
     - 45.2
     - 18.1, 19
   * - close rule
     - 491
     - 140
     - 218.7
     - 3.0
     - 17.7, 19
   * - close rule and ``ORDER_ENTRIES`` 120
     - 474
     - 407
     - 243.6
     - 25.2
     - 18.1, 19
   * - ``MERGE_LINES`` 21
     - 499
     - 12
     - 215.2
     - 1.0
     - 18.0, 19
   * - ``MERGE_LINES`` 22
     - 496
     - 52
     - 216.4
     - 1.1
     - 18.4, 20
   * - ``MERGE_LINES`` 23
     - 498
     - 31
     - 215.8
     - 1.0
     - 18.2, 20
   * - ``MERGE_LINES`` 24
     - 498
     - 29
     - 215.7
     - 1.0
     - 18.2, 20
   * - close rule and ``MERGE_LINES`` 21
     - 499
     - 6
     - 215.1
     - 1.0
     - 18.0, 18
   * - close rule and ``MERGE_LINES`` 22
     - 500
     - 0
     - 215.0
     - 1.0
     - 18.0, 18
   * - close rule and ``MERGE_LINES`` 24
     - 500
     - 0
     - 215.0
     - 1.0
     - 18.0, 18
   * - ``MERGE_LINES`` 22 and ``ORDER_ENTRIES`` 120
     - 499
     - 10
     - 231.2
     - 11.7
     - 20.0, 21
   * - ``MERGE_LINES`` 24 and ``ORDER_ENTRIES`` 116
     - 500
     - 0
     - 223.0
     - 1.4
     - 21.6, 22
   * - ``MERGE_LINES`` 24 and ``ORDER_ENTRIES`` 120
     - 500
     - 0
     - 231.0
     - 8.1
     - 22.0, 23

The close rule alone moves the lost slots from the close to the tag pipeline (53 and 87), because the snoops are
still late. More registers alone land anywhere from 496 to 499, with the close losses left (52 at 22 registers, 27
at 24), and the bench's figure is an integer, so 499 still misses the goal. The workload's seed changes only
strobes, and seeds 1 to 6 gave the same rate in each of the eight rows where they were tried (none,
``ORDER_ENTRIES`` 120 and 128, the close rule, ``MERGE_LINES`` 22 and 24, and the two pairs proposed above).

The read stream
---------------

The read stream reads lines that no core holds from all four ports. At 112 entries it takes 500.0 lines a
kilocycle, and nothing is lost: the master's read data channel is busy in every cycle (two beats a line), and its
AR register, which takes a new address only when empty, is valid in 50.0% of cycles. The table is full here too
(107.5 entries, 1004 lines taken and 996 cycles with a port offering a read and no entry free), but the surplus
waits in ``AR_WAIT``. An entry lives 214.1 cycles: 1.0 waiting for its lookup, 4.0 in the tag pipeline, 1.0 for its
answer, 28.0 for the AR register, 164.3 for its data, 13.8 until its port has sent the R beats and 2.0 to retire.
At most three forwarded-line registers are taken (mean 2.5), the staging macros' ports are 50% busy, and no core
channel carries anything.

Without the AR queue a read lives about 187 cycles. The trials agree. At 100 entries the stream keeps 500 with 4.8
cycles in ``AR_WAIT`` (lifetime 191.0). At 96 entries, 92 of them open to reads, the reads live 186.6 cycles and
the stream gives 492, so the bench fails its goal.

Table size
----------

The quotas keep one read and one write entry for each port, and one read and four write forwarded-line registers.
That is the least that keeps a slow writer from stopping another port or its own reads (Fennel-SCU specification,
section A line through the block), and a stream in one direction can never use the other direction's reserves. So
``ORDER_ENTRIES`` must be at least the entries that the stream needs plus four:

* writes, with the two fixes: 107.5 entries (215 cycles at one line every two), so 112, the present value, with no
  margin. With 24 registers and no close rule, 116;
* reads: 94 entries (187 cycles), so 98, as the specification's sizing gives (Fennel-SCU specification, section
  Sizing).

Both streams therefore need 112 to 116 within the range of 96 to 128, with the registers sized to match. With the
present 20 registers no size in the range reaches 500 for writes, and more entries alone lower the rate, because
the registers then limit it (120 entries with 22 registers gave 499, with 24 gave 500).

Not checked
-----------

* The fixes were simulated on RTL only, in the two-state simulator. Neither was synthesized, so their cells, the
  close rule's timing and the scan chain balance (about 530 more partition flops, or about 1,300 for the
  alternative) are not known, and no netlist, coverage or mutant run was made on them.
* The core model answers every snoop at the 16-cycle bound. Shorter or varying answer times, and answers without
  data, were not measured, and the close rule assumes a four-beat answer when it places the slot.
* The lifetime figures are means over one 4,000-cycle window. The documents' 188-cycle lifetime (172 + S) and 29-cycle
  register hold are below what r23 measures (215 to 219 and 36), and have not been changed here.
* The entries of the workload trials' lines are attributed to a core by address, which holds for the workload's
  layout only, so the slot causes of other runs mean nothing.

r26: the close rule and two more forwarded-line registers
========================================================

r26 puts the two changes that r23 measured on patched copies (runs/r23_throughput.rst) into the RTL at f346ef6,
then measures the table size that both the workload and the read stream need. The bench check of the close rule
follows at 64cd382.

Cause and fix
-------------

At 490 lines per kilocycle the workload lost 147 answer slots in 4,000 cycles. Writes found no forwarded-line
register open to their port (19 of 20 are open to writes), so their snoops reached the core late, and the snoop
engine then filled the slot with a close beat that had started a cycle before the snoop arrived.

We made both of r23's changes. ``MERGE_LINES`` is 22. In ``scu_snoop`` no close beat is loaded for the cycle four
after a request's handshake, and no CLOSE_UPDATE starts in the cycle before it. Both conditions come from the
engine's ``request_age`` register, so the late ``snp_ready`` path is unchanged. The specification (section Snoop
channel) and the interface (section Core channels) state the rule, and each core model of the bench now fails a
run in which a close starts in that cycle. That check was seen to fail on ``tests/cases/close_slot_spoiled.diff``,
the engine without the rule::

    MISMATCH [cycle 6986] core 0: closing message 4 for line 02000420 starts in the answer slot
    BENCH FAIL core 0: closing message 4 for line 02000420 starts in the answer slot

With both changes the workload loses no slot, and its lines never wait for a register::

    slot0_why: no slot 3000, used 1000 close_ahead 0 no_credit 0 tag_pipeline 0 no_merge_line 0 ...
    slot1_why: no slot 3000, used 1000 close_ahead 0 no_credit 0 tag_pipeline 0 no_merge_line 0 ...
    lines written 2000, lines read 0, per kilocycle 500.0 and 0.0
    entries 215.0 lk_wait 1.0 lk_busy 4.0 retry 0.0 answer_wait 26.0 answer_done 2.0 ... b_wait 168.5 ...

Table size
----------

Each size was tried with ``tests/occupancy.sh all`` on 10cc63c and a patch of both changes and the bench check,
which runs ``+test=workload`` and ``+test=flow`` as sign-off builds them. The flow run fails when its read stream
falls below min(500, entries x 1000 / 160), and the workload's rate is judged by the sign-off goal.

.. list-table::
   :header-rows: 1

   * - ``ORDER_ENTRIES``
     - Workload (lines per kilocycle)
     - Read stream
     - Invalidate stream
     - Write lifetime, lookup wait (cycles)
     - Forwarded-line registers, mean and max
   * - 96
     - 426
     - 492, flow run fails
     - not reached
     - 215.7, 1.0
     - 14.8, 18
   * - 98
     - 436
     - 498, flow run fails
     - not reached
     - 215.2, 1.0
     - 15.1, 19
   * - 100
     - 444
     - 500
     - 484
     - 215.1, 1.0
     - 15.5, 19
   * - 104
     - 462
     - 500
     - 497
     - 215.2, 1.0
     - 16.4, 19
   * - 108
     - 481
     - 500
     - 500
     - 215.2, 1.0
     - 16.7, 20
   * - 110
     - 491
     - 500
     - 500
     - 214.7, 1.0
     - 17.3, 19
   * - 111
     - 497
     - 500
     - 500
     - 214.2, 1.0
     - 17.6, 19
   * - 112
     - 500
     - 500
     - 500
     - 215.0, 1.0
     - 18.0, 18
   * - 116
     - 500
     - 500
     - 500
     - 223.0, 4.3
     - 19.9, 21
   * - 120
     - 499
     - 500
     - 500
     - 231.1, 11.9
     - 20.1, 21
   * - 128
     - 489
     - 500
     - 500
     - 251.9, 31.4
     - 20.1, 21

Below 112 the table is the limit. A write lives 215 cycles whatever the size, so the entries open to writes
(``ORDER_ENTRIES`` - 4) set the rate. Above 116 the registers are the limit again: the extra lines wait for one
before their lookup and reach their cores after the slot. So ``ORDER_ENTRIES`` stays at 112, the smallest value
that holds both streams at 500. It has no margin for writes, since 107.5 of its 108 write entries are in use, and
the read stream needs 100.

Results
-------

Bench figures come from ``signoff run signoff/NAME.toml --only lock,design,bench`` on 64cd382, whose RTL is
f346ef6::

    fennel_scu: PASS  bench        16 of 16 items passed, 101 s
    figures: ... bench_lines_per_kcycle=500 bench_order_entries=112 bench_snoop_latency_cycles=5
    fennel_dma: PASS  bench        10 of 10 items passed, 126 s
    figures: ... bench_lines_per_kcycle=500 bench_order_entries=112 bench_snoop_latency_cycles=5

Synthesis ran with ``make syn-dma syn-scu`` at four threads, 41 s and 1.1 GB for the partition and 7 s for the top.
The base is 10cc63c, synthesized the same way.

.. list-table::
   :header-rows: 1

   * - Figure
     - 10cc63c
     - f346ef6
   * - workload, lines per kilocycle
     - 490 (r23)
     - 500
   * - lost answer slots in the window
     - 147 (r23)
     - 0
   * - read stream, lines per kilocycle
     - 500
     - 500
   * - partition cells and flops
     - 144,693 and 30,042
     - 145,968 and 30,582
   * - ``dma_merge`` flops
     - 6,698
     - 7,238
   * - top cells and flops
     - 20,745 and 5,241
     - 20,703 and 5,241
   * - worst slack at synthesis, partition and top (ns)
     - -1.382 and +0.503
     - -1.349 and +0.490

The partition's worst paths at synthesis still start in the ports' burst splitters, as before. The flop ratio of the
levels is 5.84 (5.73 before), and 13 and 3 chains would hold 2,353 and 1,747 flops, 34.7% apart.

``make proofs`` passes, with ``merge_select`` at 22 registers and its spoiled task failing at step 17.
``tests/equiv_arrays.sh 10cc63c`` proves ``scu_event``, ``scu_tag``, ``dma_order`` and ``dma_master`` unchanged.
It finds ``scu_snoop`` and ``dma_merge`` different, which is the change itself.

Not run
-------

* Layout, sign-off's timing on a layout, and flat timing. The wider forwarded-line select and the close rule
  have only synthesis's estimate, and the partition's close path (``close_entry`` to ``c_mask``) already missed
  by 0.049 ns on r23's layout.
* Equivalence of the netlists with the RTL, gate-level runs, coverage and mutants.
* The scan chains were not stitched. Their lengths above are computed from the synthesized flops.
* Core answers shorter than the 16-cycle bound, or varying, were not measured with the rule, which places the
  slot for a four-beat answer at the bound. The bench's other runs, with random answer times, pass.
* The invalidate stream of the flow run has no rate check. It gives 484 at 100 entries and 497 at 104.

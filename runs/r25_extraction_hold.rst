r25: sign-off's extraction in the ECO, and hold at the partition's east ports
===========================================================================

r25 works on the frozen RTL (b5f96b9) and changes only the flow and the partition's constraints. It has four
attempts, r25a to r25d, each a build of both levels at 8 threads from the netlists of r23 (synthesis gives the same
netlists byte for byte, since only the partition's constraints changed).

Extraction as sign-off extracts
-------------------------------

After r23 the partition's routed ECO read its worst ends 0.05 to 0.10 ns better than sign-off did, because the
router extracts with an engine of its own. ``flow/extraction.tcl`` now writes the stage's DEF and extracts it with
the open extractor that sign-off runs (``flow/extract_open.tcl``: the platform's rules at their first corner, the
LEF's cut resistances), then scales each corner's capacitance as before. The routed ECO and the partition's timing
views use it. On r23's final partition the flow now reads what sign-off read::

    flow, r25 extraction:   worst slack max -0.05    tns max -0.11
    sign-off, r23:          -0.048527 ns, u_order/close_entry[3] to u_merge/c_mask[2]; 2 of 61767 endpoints miss

The ECO's setup margin went from 0.08 to 0.05 ns. An extraction of the partition takes about three minutes.

r25a: the ECO on r23's routes
-----------------------------

Run on r23's ``9_route.odb``, the ECO took the partition from -0.22 ns (its own reading of the routes, with sign-off's
extraction) to +0.03 ns after one round (2,562 cells added, 5,621 nets routed again), +0.04 ns after two and three
(213 and 17 cells), with hold at +0.09 ns.

The top, rebuilt on these views, failed its second global route with congestion: 1% of the die asked for more
than the detailed router can fill, up to 216% near (3628.8, 460.8) um, with 346 gcell edges short of free tracks.
r24's second global route had every edge with free tracks. ``runs/r25a_east_congestion.png`` maps that report over
x 3400 to 3714 um and y 200 to 800 um (``flow/congestion_map.py``, 0.5 um a pixel, north up).

The hot spot is the partition's east edge, where ``dma*_wdata``, ``mem_rdata`` and ``dma*_rdata`` cross the 40 um
strip. After the global route's repairs the strip's corner (x above 3600 um, y from 380 to 600 um) held 730 cells, 196
of them hold cells of the top (delay cells and hold buffers), against 654 cells and 112 delay cells in r24. The
partition's views had changed only a little (the mean setup arc moved by -0.013 ns, and a view from the router's
own extraction differs as much from r24's), so the top's hold repair, which pads the ports across the skew between
the levels, had crossed what the strip can carry.

r25b and r25c: the partition pads its ports
-------------------------------------------

The fix that the east edge asks for is to pad the ports where there is room, inside the partition, so that the strip
holds only clamps, port buffers and the clamp-enable tree. The partition's constraints now give its DMA ports and the
memory master a minimum delay of -0.3 ns on inputs and outputs, the skew between the levels that the setup budgets
already allow for.

* r25b set this on every boundary port. The partition's ECO stalled at -0.03 ns: ``cl_data[126]``'s hold pad took the
  setup it needed, and ``u_order/job_copy`` and ``job_entry[0]`` missed by 0.03 and 0.02 ns. Signals to and from top
  registers cross the tag column, whose wire holds them longer than the skew, so r25c kept those at 0.0.
* r25c had the east outputs at +0.3 ns by mistake, which eases their hold instead of padding it. Its partition ended
  the ECO at -0.14 ns, on ``cl_data[109]``, whose register stands 1.2 mm from its pin and drives 0.29 pF at a slew of
  0.94 ns. The repair takes buffering back on that routed net. Two trials on r25c's final database did not mend it:
  a buffer after the driver of each failing net above 0.15 pF (139 nets) read -0.20 ns after rerouting, and a price
  of area five times higher changed 14 cells. The top's paths from ``cl_*`` and ``lk_req_*`` had 2.8 and 1.7 ns to
  spare on r24's routes, so those outputs now have an output delay of 4.5 ns instead of 5.0.

With r25c's partition the top's global route passed, its tightest place at the east edge at 176%.

r25d and r25e
-------------

r25d padded the east outputs as well (-0.3 ns on inputs and outputs). The partition's global route then missed by
0.53 ns, beyond the router's gate of -0.5 ns, on outputs such as ``mem_wdata[80]``: 2.1 ns of buffers and delay
cells on 1.5 mm from ``u_master/mem_wdata`` to its pin, against an output budget that leaves 2.57 ns. Padding an
output costs setup where its register stands far from the pin, so r25e pads only the east inputs and leaves the
outputs' hold delay at the top, as in r24.

r25e closes both levels. Its partition ECO read -0.23, -0.10, -0.02, -0.15 and -0.03 ns after its start and its
first four rounds, so the stage now keeps its best state and runs up to five rounds. The fifth reached the margin's
side of zero, and sign-off agreed within a picosecond:

.. list-table:: r25e at sign-off's corners (flow: the routed ECO's own reading; sign-off: ``--only slack,electrical,sdc,constrained``)
   :header-rows: 1

   * - Level
     - Placed
     - Global route
     - ECO start
     - Flow, kept state
     - Sign-off setup
     - Sign-off hold
     - Electrical
   * - partition
     - +0.09
     - -0.34
     - -0.23
     - +0.0036 (round 5), hold +0.091
     - +0.0044 (func slow)
     - +0.091 (func fast)
     - 19 of 19
   * - top
     - +0.60
     - -0.05
     - -0.36
     - +0.055 (round 2), hold +0.089
     - +0.081
     - +0.043
     - 28 of 28

The partition's ECO added 1,574, 181, 56, 56 and 26 cells in its five rounds (4,339,312 um2 of cells, 61% of its
core). The top's second global route had every edge with free tracks, its tightest place at the die's west edge
(137%), no longer at the east strip. Setup at sign-off by corner, partition: func slow +0.0044, typ +0.663, fast
+0.943 ns; shift slow +26.27 ns. Hold: func and shift slow +0.191, typ +0.147, fast +0.091 ns. The sdc and
constrained checks pass at the top (30 and 26 items). At the partition they were still in the shift mode's
constraint audit after 110 minutes and were stopped, so they are not judged on r25e.

Whole sign-off run of the partition
-----------------------------------

The partition's whole sign-off run (``signoff run signoff/fennel_dma.toml -j 3 --record``) was made on r25c, from a
clean clone of f2b1ea6, beside the r25d and r25e builds. The command's own process held 30 GB, and a swap file of
16 GB carried the peaks (up to 8 GB of it in use), where the r23 attempt had been killed at 48 GB. These checks
passed, with their seconds from the start::

    PASS  lock 2/2, design 14/14, size 2/2, structure 7/7
    PASS  equiv        6 of 6 items passed, 1410 s
    PASS  bench        10 of 10 items passed, 1431 s
    PASS  coverage     3 of 3 items passed, 3536 s
    PASS  crossings    2 of 2 items passed, 3630 s
    PASS  lvs          10 of 10 items passed, 4558 s
    PASS  drc          3 of 3 items passed, 5566 s
    PASS  antenna, placement 3/3, gatesim 14/14, power 3/3, grid 7/7, parasitics 3/3, electrical 19/19,
          corners 12/12, macros 7/7, ir 2/2, mutants 2/2
    OPEN  slack        29 of 30 items passed, 6728 s      (r25c's -0.078 ns, under the old pending row)
    OPEN  rtl          4 of 6 items passed, 7646 s        (27 registers of each side without a partner)

    PASS  exceptions 3/3, clocks 10/10, constrained 19/19, routing 6/6 (12254 s), goals 1/1
    FAIL  sdc          18 of 20 items passed, 11896 s
          fail output_delay/func: dma0_arready, dma0_awready, dma0_bid[0] and 553 more: [0.3, 4.1] ns against the
          mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4.1)
    SIGNOFF FAIL fennel_dma (not signed off): 26 passed; failed: sdc; open: rtl, slack

So the whole run fits on this machine and takes 3 h 24 min at ``-j 3``. Its sdc failure is r25c's minimum output
delay of +0.3 ns on the east outputs, the mistake that r25d and r25e undo. Sign-off read r25c's setup at -0.078 ns
(the flow -0.14 ns on its last round). Its figures went to ``runs/signoff.csv`` by ``--record``. A whole run of r25e at
both levels is the next step, on the machine alone.

What was not run
----------------

No whole sign-off run was made on r25e at either level, nor flat timing or the hand-off views. The own checks on
r25e's netlists and layouts ran in CI's steps in a clean clone of 37e8403, whose DEFs equal r25e's byte for byte:
scan shift through every chain, power-down, TopMetal2 and taps, and the clock arrival between the levels (0.001 ns
slow, 0.007 ns fast, against 0.3) passed, each also failing on its spoiled input. So did idle power (10.8% of the workload's, against 15%), isolation, the always-on
clock and the UPF: 34 steps passed, none failed, and floorplan-check stays open as listed.

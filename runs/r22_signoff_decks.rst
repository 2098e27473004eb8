r22 sign-off completed: DRC, LVS and the partition's remaining checks
=====================================================================

This record completes the sign-off of the r22 layout (flow and bench at c8d9a2f, RTL frozen at b5f96b9). No
layout was rebuilt: every run below reads the same ``final.def`` and ``final.gds`` of both levels as the runs in
the r22 record. The sign-off command was version 1.6d.

DRC without the extra rules
---------------------------

The first attempt was the partition's whole run at 8 cores, alone on the machine. Its DRC and LVS start at once
beside the other checks, and the sign-off process itself grows to 31 GB while it times the partition. At 33
minutes the machine's memory (47 GB) ran out, and the kernel killed that process with the deck's six extra-rule
parts and Magic's extraction still running::

    08:38:31  used 48132 MB  python3 31.1 GB  klayout 4.0 GB  magic 3.8 GB
    Out of memory: Killed process 19278 (python3) anon-rss:31134972kB

It had passed 17 checks by then (lock, design, size, bench, coverage, structure, placement, grid, crossings,
antenna, equiv, macros, gatesim 8 of 8, parasitics, electrical 19 of 19, corners) and left slack open with the
same two items as before.

The kit's extra rules had already kept the partition's deck running for over two hours in r22 without a verdict.
Both configurations now set ``extra_rules = false`` under ``[decks]``, which is what the command's release bars do
for a design of over 10,000 cells, and every run prints that the extra rules were left out. The decks then ran in a
run of their own (``--only drc,lvs``), and the rest of the partition's checks in another.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - DRC
     - LVS
     - Deck time
   * - partition
     - ``--only drc,lvs``, default folder
     - clean (wells, front end, back end)
     - 10 of 10
     - 54 min, under 30 GB in all
   * - top
     - ``--only drc,lvs,levels,mutants``
     - clean, the partition a black box that its own run passed
     - 12 of 12, the partition's inside among them
     - 20 min

The partition's first decks run failed DRC only because its pending row had nothing left under it; the row was
removed and the run repeated, so that the top could find a passing run of the partition's decks::

    PASS  lvs          10 of 10 items passed, 2897 s
    PASS  drc          3 of 3 items passed, 3222 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked

At the top the deck checks the partition as a black box that passed, so its GDS shrinks from 433 MB to 129 MB::

    FAIL  drc          3 of 4 items passed, 1188 s
            fail pending/*: nothing fails under the pending row fennel_scu:drc:*: remove the row
            note: black boxes, not checked inside: fennel_dma (passed in build/signoff/fennel_dma/report.json)
    FAIL  lvs          11 of 12 items passed, 1204 s
            fail pending/inside/fennel_dma: nothing fails under the pending row fennel_scu:lvs:inside/fennel_dma: remove the row

Both rows are gone from ``signoff/pending``, so DRC and LVS are closed at both levels for the main rules.

The top's other checks
----------------------

The top ran every check but the decks and mutants again with ``--record`` (``--out build/so/scu23``, 22 minutes),
which wrote its 19 figures to ``runs/signoff.csv``. The figures equal those of r22's top run::

    PASS  slack        69 of 69 items passed
    setup/func/slow_1p08V_125C 0.031584 ns, hold/func/fast_1p32V_m40C 0.039548 ns
    PASS  ir, exceptions, clocks, constrained, sdc, gatesim (24 of 24), power, routing, ...
    OPEN  electrical   15 of 28 items passed (the four slew pins and one load pin of the pending row, in
                       every mode, and the 595 unbuffered ports)
    OPEN  rtl          833 of 5279 registers' next states differ (the tool row, tried again)
    OPEN  goals        throughput_margin -10

Mutants ran again beside the decks: 25 of 30 over all modules and 18 of 20 in control logic, the same survivors.
The top's levels check stays open, because the partition's report says PARTIAL: no single run of the partition
can pass while its setup misses, and a whole run does not fit the machine's memory (see above).

The partition's remaining checks
--------------------------------

The partition ran every check but the decks with ``--record`` (``--out build/so/dmarest``, 111 minutes, alone
but for the top's mutants at the start). It wrote 17 figures to ``runs/signoff.csv``::

    PASS  lock, design, size, bench, coverage, structure, placement, crossings, equiv, grid, antenna,
          gatesim (8 of 8), power, macros, parasitics, electrical (19 of 19), corners
    PASS  exceptions   3 of 3      PASS  constrained  19 of 19
    PASS  clocks       10 of 10    port skew 0.176 ns slow (at most 0.5), clock slew 101 ps typ (at most 150)
    PASS  sdc          20 of 20
    PASS  ir           2 of 2      VDD_SW 0.036% (0.43 mV), VSS 0.032%, fed over the TopMetal1 pins
    PASS  routing      6 of 6      0 of 194,475 nets open, 0 rule violations, 0 shorts
    OPEN  slack        setup/func/slow_1p08V_125C -0.65044 ns, 306 of 61767 endpoints (the pending row)
    OPEN  rtl          148 of 30016 registers differ (the tool row, tried again with the same result)
    FAIL  mutants      20 of 30 caught (67%, at least 85); control 18 of 20 passes
    N/A   levels, goals, frozen, rebuilt, faults

The routing check took 110 minutes. It checks the layout in strips at three tile sizes, and its first pass alone
reported over a thousand Metal1 and Metal2 spacing and width markers at the router's patches; the verdict after all
three is no violation.

The partition's mutant score is new: no earlier partition run had reached it. Its bench configuration runs only 4
of the bench's 12 tests (workload, latency, random seeds 1 and 2), and of the ten survivors six lie in the ordering
table (``accept_hit``, ``accepted``, ``gate_has_pred``, ``next_any``, ``seek_pending_next``, ``full``). A trial
with all twelve tests in a scratch copy of the configuration (``--only mutants``, 10 minutes) caught 21 of 30,
only survivor 14 more, so the test list is not the main cause. The survivors change internal choices of the table
(which entry is accepted, when a seek is pending) that the bench's end-to-end checks of order and data do not
observe, and they need checks of their own. The miss stands in ``signoff/pending``; the configuration keeps its
four tests. The top's draw, with all twelve, catches 25 of 30.

Not done
--------

* The kit's extra DRC rules and its density rules, at either level. Neither level has metal fill.
* A whole sign-off run of the partition in one piece: on this machine it has to run in two parts.
* The partition's setup at sign-off, the top's electrical misses, flat timing in dma_off and the other rows of
  ``signoff/pending``, which this record does not change.

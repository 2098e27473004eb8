r29: the event hold, hresetn on hclk and power at the workload's peak
=====================================================================

r29 lays out the RTL with the event hold (ff0e05e and 6e8a193): while a core's FILL, UPGRADE or WRITEBACK heads
its queue, the ordering table picks no first lookup of that line, so a master that keeps reading or writing the line
can no longer hold the event back for ever (Fennel-SCU specification, section Core events). The same run takes three
changes of the constraints and the sign-off configuration: ``hresetn`` is timed as the AHB input it is, 9 ns on
``hclk`` with recovery and removal at the register flops, and only its path into the ``clk_sys`` link reset
synchronizer is bounded as asynchronous (72b22bf); both sign-off configurations take power and IR drop over the
workload's streaming window, from ``workload_start_ns`` to ``workload_end_ns`` (40569f0); and the partition input
``evchk_hold[1:0]`` has the budget of the event check's address. The outline stays as frozen at r22.

Bench
-----

All 16 bench items pass at 3c460cc's figures: 500 lines per kilocycle with ``ORDER_ENTRIES`` 112, snoop latency 5.
The new polling runs (``+test=polling`` and ``+test=ahead``, run after the model and standby runs) fail on the RTL of
b5b7a55 with::

    BENCH FAIL read poll: core 0's FILL_OWNED of line 50084440 was not acknowledged within 2000 cycles of its
    handshake at cycle 201, while 59 bursts of the line were served

and pass now, each event acknowledged 9 cycles after the last R beat, or 4 after the last B response, of the
operations looked up before it. The first form of the hold (ff0e05e) deadlocked the standby run: a write looked up
before the event had a later read placed ahead of it, which the hold kept from its lookup. Reads placed ahead of a
write that waits for its data now pass the hold (6e8a193); ``+test=ahead`` keeps that case.

With the hold the random runs met two faults of the reference model, which the RTL had not exercised before: writes
without strobes from ports in different modes were matched to their closing messages in AW order rather than table
order (seeds 8 and 21; 1da3ea6), and a read's snoop window opened when the read ahead of it returned its last R beat
rather than when it had its data (standby seed 25; 9b17c47). The bench's standby run now starts from seed 25.
Random seeds 1 to 60 pass. Seed 64 still fails in the model ("second snoop of this core for one line operation",
a read answered with DATA by one core and snooped in the other), as does seed 192 on the RTL of b5b7a55; neither is
in the bench and neither is diagnosed.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Synthesized area (um2, with macros)
   * - partition
     - 149,659 (r27: 147,626)
     - 31,576 (31,350)
     - 3,460,709
   * - top
     - 19,075 (19,036)
     - 4,475 (4,473)
     - 952,628

The partition's 226 new flops are the hold registers and a fenced and a passing flag for each of the 112 table
entries. The plan puts the partition at 64.1% in the frozen outline (r27: 63.7%).

Layout
------

Built from an empty folder as ``make gds-dma`` and ``make gds-scu`` do. The partition's stages from global
placement to the routed ECO first ran at 5 threads in a trial folder and were taken over; a later rebuild of the
partition from its synthesis on, at 4 threads (started by a change of its bench list), gave a byte-identical final
DEF and identical views. The top was built at 8 threads (flow at feaefc4) and built again from its synthesis with
the same final DEF.

The partition's first build overflowed its global route over the ordering table (2,889 gcell edges over capacity,
61 short of tracks, -2.28 ns after repair). Padding the table's cells in global placement cleared it (b91b646, then
the left side only):

.. list-table:: Partition from the same power grid, through the routed ECO
   :header-rows: 1

   * - Padding of ``u_order`` cells
     - Gcell edges over capacity
     - Global route after repair (ns)
     - After the routed ECO (ns)
   * - none
     - 2,889 (61 short)
     - -2.28
     - not routed
   * - one site each side
     - 1,702
     - -0.16
     - -0.08 (the lookup pick, fed by the forwarded-line room, spans the widened table)
   * - one site on the left
     - 915
     - -0.05
     - +0.031, hold +0.088
   * - registers only, one site each side
     - 2,671 (73 short)
     - -3.41
     - stopped
   * - one site each side, density 0.72
     - 4,190
     - -0.63
     - stopped

.. list-table:: Worst setup slack (ns) of clk_sys at the slow corner; from the ECO on, on sign-off's extraction
   :header-rows: 1

   * - Stage
     - Partition
     - Top
   * - placed, after repair
     - +0.11
     - +0.47
   * - clock tree
     - +0.09
     - +0.12
   * - global route, before / after repair
     - -0.24 / -0.05
     - -1.11 / -0.15
   * - gcell edges over capacity at global route
     - 915, none short of tracks
     - 1,856, 171 short of tracks
   * - detailed route (router's extraction)
     - +0.10, hold +0.05
     - -0.36, hold +0.06
   * - ECO start
     - -0.29
     - -0.41
   * - ECO rounds, cells added
     - 523, 49, 19, 17, 3
     - 141, 4, 3, 1, 0
   * - ECO kept
     - round 5: +0.0311, tns 0, hold +0.0883
     - round 1: +0.0298, tns 0, hold +0.0960

Router violations are 0 at both levels after the ECO. A trial of the top with the first 23 um grid read -0.58 ns
after the global route's repair, beyond the detailed-route gate of -0.5 ns, and +0.075 ns after its routed ECO, so
the gate now stands at -0.6 ns.

Top grid for the partition's peak current
------------------------------------------

Over the streaming window the partition draws about three times its whole-run average, and the top's VSS and
VDD_SW carry it from their taps. Before the partition's own run, the top's ir check ran with the partition's power
set to 210 mW (``power.macro_mw``, in a copy of the configuration that was not kept)::

    fail drop/VDD_SW: 0.95533 % (at most 0.8), 11.5 mV at u_dma (2174.56, 1215.47)

.. list-table:: Top ir check at 210 mW in the partition
   :header-rows: 1

   * - TopMetal2 straps
     - VDD
     - VDD_SW
     - VSS
   * - 16 um at 10 um spacing
     - 0.235%
     - 0.955%
     - 0.747%
   * - 23 um at 10 um spacing (eb776b6)
     - 0.231%
     - 0.907%
     - 0.710%

23 um is the most that three straps at 10 um spacing leave in the 100 um pitch. The first form of the wider pattern
counted the offset to a strap's edge, but pdngen counts it to the centre, which left a 2 um sliver of VDD 4.1 um from
VSS at the north band (layout check: fail); feaefc4 places the pattern by centre, and the layout check passes with
the closest wide lines 10 um apart. VDD_SW stays above 0.8%. Its cause is not found: in the project's own estimate
(PDNSim on the top's grid with the kit's resistances, which reads 0.40% where sign-off reads 0.91%) the drop moved
little with longer taps (40 um 0.37%, 200 um 0.33%), grew with a 50 um strap pitch of 11 um straps (0.56%), and did
not change when the partition's TopMetal1 pins were widened from 2.2 to 6 um in a copy of its abstract; the
explanation in eb776b6's message, that the drop lies in those pins, is therefore not borne out. Ten times lower
sheet resistance of TopMetal1 or TopMetal2 in the estimate halves it.

Sign-off, partition: whole runs
-------------------------------

The first whole run (``signoff run signoff/fennel_dma.toml -j 4 --record`` from a clean clone at b8047f0, 108 min)
failed two checks::

    FAIL  mutants      1 of 2 items passed, 3045 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    FAIL  gatesim      12 of 14 items passed, 1990 s
        fail synth/test=random,seed=2: fails from ones: BENCH FAIL port 2 B for AW 0080c848: BRESP 0, expected 2
    SIGNOFF FAIL fennel_dma (not signed off): 26 passed; failed: mutants, gatesim

The partition's mutants are drawn from its RTL, which the event hold changed. Of the survivors, only mutant 14
(``has_pred[11]`` stuck at 0 where a read placed ahead of a gate takes the gate's predecessor) breaks a documented
rule: the read went to memory ahead of an older write of its line. The ordering run now places such a read between a
landed and a waiting write, with the waiting write in entries 11 and 111, and checks that it returns the older
write's bytes (cd49835). Mutants 26, 95 and 97 change no port behaviour that the documents state: 95 reads a term of
an entry that never reaches the READY phase, 26 delays one read allocation by a cycle in a full table, and 97 lets a
new entry of another line go to lookup a cycle ahead of one waiting entry, which the real RTL also does when the tag
pipeline stalls (the specification now says so). The gate-level fault came from the reference model, which matched
writes without strobes to memory responses in AW order (34dd15c). The partition's bench also runs random seed 12,
the standby run with the read placed ahead, and the polling run.

The second whole run (same command, clean clone at a1686ff with the lock beside it, 124 min, peak about 31 GB)::

    PASS  drc          3 of 3 items passed, 2140 s
    PASS  gatesim      18 of 18 items passed, 2328 s
    PASS  lvs          10 of 10 items passed, 2669 s
    PASS  mutants      2 of 2 items passed, 3052 s
    PASS  slack        30 of 30 items passed, 3076 s
    PASS  sdc          20 of 20 items passed, 5946 s
    PASS  ir           2 of 2 items passed, 6392 s
    PASS  routing      6 of 6 items passed, 7344 s
    figures: ... power_mw=206.35 ... setup_slack_ns=0.002887 hold_slack_ns=0.088138 timed_endpoints=131569 ...
    SIGNOFF PASS fennel_dma: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Partition, worst setup and hold slack (ns) of each mode and corner
   :header-rows: 1

   * - Mode
     - Slow 1.08 V 125 C
     - Typ 1.20 V 25 C
     - Fast 1.32 V -40 C
   * - func
     - +0.0029 / +0.1967
     - +0.7298 / +0.1580
     - +1.0008 / +0.0881
   * - shift
     - +26.861 / +0.1967
     - +27.283 / +0.1580
     - +27.522 / +0.0882

Other figures: power over the streaming window 206.35 mW (r27's whole-run average was 71.27 mW); IR drop VDD_SW
0.081%, VSS 0.081% (0.97 mV each); mutants 26 of 30 (86.7%), control 18 of 20; coverage through the partition
99.0% of lines, 98.6% of branches; gatesim 18 of 18 (nine runs on the synthesized and the final netlists, from three
random starts and all ones); LVS compares 472,001 instances; DRC with the kit's main rules (590 rules), the extra
rules and density not run, as the command's notes say. The worst setup path runs from ``dma0_wvalid`` to
``u_port0/w_addr[0]``; the flow read +0.0311 ns after the ECO.

Sign-off, top: whole run
------------------------

``signoff run signoff/fennel_scu.toml -j 12 --record`` from a clean clone at 00b3852 with the lock beside it, after
the partition's passing run, 16 min::

    PASS  lvs          11 of 11 items passed, 804 s
    PASS  mutants      2 of 2 items passed, 928 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  ir           2 of 3 items passed
        fail drop/VDD_SW: 0.89158 % (at most 0.8), 10.7 mV at u_dma (2174.56, 1215.47)
    figures: ... power_mw=260.42 period_ns=6.6667 setup_slack_ns=0.087915 hold_slack_ns=0.050241 ...
    SIGNOFF OPEN fennel_scu (not signed off): 29 passed; open: ir; not applicable: frozen, rebuilt, faults, record

.. list-table:: Top, worst setup and hold slack (ns) of each mode and corner
   :header-rows: 1

   * - Mode
     - Slow 1.08 V 125 C
     - Typ 1.20 V 25 C
     - Fast 1.32 V -40 C
   * - func
     - +0.0879 / +0.2674
     - +1.3554 / +0.1742
     - +1.9848 / +0.0845
   * - dma_off
     - +0.0904 / +0.2674
     - +1.4769 / +0.1742
     - +2.0570 / +0.0788
   * - shift
     - +5.3521 / +0.2050
     - +5.8864 / +0.1092
     - +6.1858 / +0.0502

The slack items include recovery and removal from ``hresetn`` at the register flops and the link synchronizer on
``hclk`` (removal +0.529 ns at func slow, +0.050 ns at shift fast, the worst hold item of the run). Other figures: power 260.42 mW over the streaming
window with the partition's 206.35 mW; IR drop VDD 0.220%, VDD_SW 0.892% (open, listed), VSS 0.699%; tap currents
VDD 44.9 mA, VDD_SW 172.0 mA, VSS 217.5 mA in all (doc/integration.rst has each tap); mutants 28 of 30, control 17 of
20; coverage 98.9% of lines, 98.5% of branches; gatesim 24 of 24; LVS compares 85,126 instances with the partition's
inside accepted by its signed-off run; electrical 28 of 28; goals: throughput margin 0, snoop latency 5 cycles, die
area 9,194,898 um2 against at most 9,200,000.

Own checks
----------

On r29's final layouts, run as CI runs them: early checks of both placed DEFs, route checks, equivalence of both
levels, scan shift of all 16 chains, power-down with the switched state unknown (65,173 checks), TopMetal2 spacing
and taps (closest wide lines 10 um apart; 6 VDD, 4 VDD_SW, 10 VSS taps), clock arrival between the levels
(0.132 ns slow, 0.021 ns fast), idle power (11.2%, 29.4 mW against 263.8 mW), isolation, the always-on clock, the
UPF, the four-state reset run and the proofs pass, each with its spoiled input failing. The floorplan check fails
only the planned utilization (64.1% and 58.2%). Flat timing (``make handoff`` and ``make flat-timing``): func slow
-0.031 ns (tns -0.104 ns) on five clamp-enable paths to outputs, worst ``u_power/clamp_on[1]`` to ``scan_out[6]``;
dma_off +0.091 ns, every hold +0.048 ns or more. Not run on r29: ``make signoff`` from a clean checkout, ``--release``
runs, and the hand-off results manifest.

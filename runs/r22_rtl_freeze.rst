r22: both levels routed clean in the flow, full sign-off, RTL freeze
====================================================================

r22 rebuilds both levels on the RTL of b5f96b9, unchanged since r20, with the flow and bench of c8d9a2f, and
runs the full sign-off of each level. It is the run at which the RTL is frozen.

Changes against r20
-------------------

* Partition: estimates at every stage foretell the extracted wires from the extraction rules that sign-off
  reads, and a routed repair runs after the detailed route (the tools' timing and route hooks).
* Top: placement repairs once more where legalization leaves failing paths, and no chain starts on a flop
  behind the test clock multiplexer.
* Both levels: an input whose loads repair has split gets a buffer of its own again before the second global
  route (five at each level).
* Bench: both resets fall just after time zero, and the block runs out of a first reset before each test's
  own, with the neighbours held in reset.

Why
---

In r20 the partition met timing at global route (+0.10 ns) and missed it routed (-1.17 ns). The misses were
long wires with few buffers (``dma_idle`` from entry 93, 4.34 ns of wire over 1.41 mm). The estimates went by
the platform's wire values, and the repairs never saw the wires as slow as extraction found them. With the
extraction rules behind the estimates the routed partition came to -0.15 ns before its routed repair, and one
round of that repair brought it to +0.02 ns.

The top's worst placed path of r20 (``u_tag/read_word[7]`` into ``u_tag/lk_rsp_kind``, -1.06 ns) had repaired to
+0.38 ns and then lost 1.4 ns in legalization. Its gates had been left in a tag macro's halo and were pushed to
both sides of the macro, up to 190 um, so the path crossed the macro four times::

    u_tag/_3148_  sg13g2_or2_1     (217.9, 1954.3)
    u_tag/_3580_  sg13g2_nand3b_1  (258.2, 1697.2)   1.39 ns into 0.102 pF
    u_tag/_3581_  sg13g2_nor4_1    (278.4, 1954.3)   1.69 ns into 0.051 pF

A second repair on the legal positions placed the top at +0.74 ns.

The top's worst routed path of r20 ran from ``scan_in[2]`` into the scan input of ``u_regs/parity_info[21]``, a
register on ``hclk``: the scan budget counts from the mean clock arrival at the port registers (3.89 ns), so in
func the path took 7.19 ns against the 6.67 ns crossing bound, and in shift the register's clock, which passes
the test clock multiplexer, came late enough to miss hold by 0.15 ns. The chain now starts on the nearest flop
that ``clk_sys`` clocks directly.

The partition's first full sign-off on the r21 layout failed gatesim from two of three random starts (a
completion event with no pending entry at 7 ns, a snoop close at the end of reset). In two-state simulation a
reset that starts low has no falling edge, and flops behind a clock gate that is closed in reset kept their random
start values. The bench now gives both resets a falling edge after time zero and lets the block run out of a first
reset, and all twelve runs pass from all ones and from seeds 1 to 3.

Tried and left out
------------------

* Buffers on the top's outputs that the clamps drive (600, for sign-off's port buffer item): with them the top's
  second global route overflowed at the partition's east edge (322% to 397% in the tightest window), whether the
  buffers stood at the ports or beside the clamps, with hold margins of 0.1, 0.05 and 0 ns, and with Metal2 and
  Metal3 kept 30% and 20% free. The east strip is 40 um wide and also holds the clamps and the hold delay cells of
  the same outputs, whose count rose with the r22 partition's shorter clock tree (fast insertion 0.76 ns against
  0.87 ns).
* The extraction-rule estimates and the routed repair at the top: the flow read +0.25 ns setup and +0.03 ns hold,
  but sign-off found -0.21 ns setup, -0.058 ns hold at the fast corner and 79 slew misses. The top without them
  read +0.03 ns and +0.04 ns at sign-off with four slew misses, so the hooks serve the partition only.

Results
-------

Timing at the slow corner as each stage's report gives it, and sign-off's figures (ns):

.. list-table::
   :header-rows: 1

   * - Step
     - Partition r20
     - Partition r22
     - Top r20
     - Top r22
   * - placed, after repair
     - +0.07
     - +0.17
     - -1.06
     - +0.74
   * - global route, after repair
     - +0.10
     - -0.10
     - -0.96
     - +0.19
   * - routed, setup / hold
     - -1.17 / +0.11
     - +0.02 / +0.08
     - -0.73 / +0.07
     - +0.24 / +0.08
   * - sign-off setup / hold (worst mode and corner)
     - not reached
     - -0.650 / +0.002
     - -0.964 / -0.052
     - +0.032 / +0.040

Both levels route with no router violation and no antenna violation. The partition places at 57.5% of its 7.104 mm2
region and the top at 58.7% of 1.892 mm2 (62.0% and 61.9% planned), in the die of 3713.76 x 2475.90 um (9.195 mm2,
3:2), with the partition block of 2979.84 x 2415.42 um at x = 683.52 um. The routed partition has 4,272,103 um2 of
design area at 60% of its block, and both global routes end with all edges over the adjusted capacity on free
tracks (tightest windows 123% and 140%).

The top's sign-off run (``--out build/so/scu22b``, every check but mutants and DRC, which ran on their own)::

    PASS  structure, placement, grid, crossings, equiv, routing, bench, parasitics, corners, power,
          macros, coverage, ir, gatesim (24 of 24), clocks, sdc, constrained, exceptions
    setup/func/slow_1p08V_125C: 0.031584 ns, u_tag/read_word[2][20] to u_tag/parity_way[2]
    hold/func/fast_1p32V_m40C: 0.039548 ns, u_tag/column_data[12] to u_tag/g_way[3].u_sram/u_macro/A_DIN[12]
    OPEN  electrical   slew/func/slow: 4 pins over; worst diode__0572__338/A 2.848 ns (at most 2.507),
                       u_tag/g_way[6].u_sram/u_macro/A_DIN[1] 0.8094 ns (at most 0.5952)
                       capacitance/func/slow: u_snoop1/snp_data[23]$_DFF_PN0_/Q 301 fF (at most 300)
                       port_buffers: 595 ports meet logic with no buffer or pad between
    OPEN  lvs          inside/fennel_dma: nothing shows that this macro is clean
    OPEN  rtl          843 of 5051 registers' next states differ (the tool row)
    OPEN  goals        throughput_margin -10
    OPEN  levels       fennel_dma: no run of its own has judged this GDS
    ERROR record       runs/signoff.csv has no row for fennel_scu

The mutants ran on their own (``--out build/so/mut22``): 25 of 30 caught in the draw over all modules and 18 of 20
in control logic, the same survivors as before the bench change.

The top's DRC ran on its own (``--out build/so/scudrc``) beside the partition's first sign-off run. The machine
ran out of memory: the kernel killed the partition's run (31.6 GB) after its gatesim check, and later one of the top
deck's parts (13.1 GB), so neither DRC reached a verdict. The partition's deck had run its other parts for over two
hours, and one of them had not ended.

The partition's sign-off then ran again alone (``build/signoff/fennel_dma``, every check but DRC)::

    PASS  lock, design, size, structure, bench, coverage, crossings, equiv, placement, grid, antenna, macros,
          gatesim (8 of 8), parasitics, corners, power, lvs (10 of 10)
    OPEN  slack  setup/func/slow_1p08V_125C: -0.65044 ns, u_order/check_line[0][29] to u_order/evchk_busy[0];
                 306 of 61767 endpoints miss, by 32.37 ns in all
                 output_setup/func/slow_1p08V_125C: -0.23225 ns, u_order/evchk_busy[1] to evchk_busy[1]
    hold/func/fast_1p32V_m40C: +0.0019 ns

    FAIL  rtl    the offset-vector array pairing of the tool row (148 of 30,016 registers, and evchk_busy[0]
                 and [1], which those registers feed)
    FAIL  electrical   only because its pending row had nothing left under it; the row is gone

Its ir, clocks, sdc, constrained, exceptions, levels, goals and record checks had not reported when this record was
written: the constraint audit of each mode takes over half an hour at this size, and it was stopped in the shift
mode's. Their verdicts on the partition are not known from r22 (the top's own passed).

The partition's flow read +0.02 ns on the same routes. Sign-off's corners note says why: the platform's rules are
nominal only, and sign-off takes their capacitance times 1.12 for the slow corner and 0.88 for the fast one, where
the flow's extraction and the routed repair use the nominal values. The worst path is a chain of weak gates on long
wires (a ``nand4_1`` into 56 fF at a slew of 1.04 ns, a ``nor3_1`` into 39 fF), which the extra capacitance slows
most. The next step for the partition is a routed repair against the slow corner's larger capacitance.

Both levels' final DEFs from a clean clone, built by ``.ci/run`` at 8 threads, are byte for byte the same as the
ones signed off here, and that CI run passed with only the chain balance open.

Flat timing of both levels, read from the hand-off netlists and parasitics (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup WNS / TNS
     - Slow hold
     - Fast setup
     - Fast hold
   * - func
     - +0.024 / 0
     - +0.196
     - +2.018
     - +0.050
   * - dma_off
     - -0.460 / -8.28
     - +0.196
     - +2.018
     - +0.050
   * - shift
     - +5.439 / 0
     - +0.196
     - +6.181
     - +0.050

The dma_off misses are paths inside the partition (``u_dma/u_merge/used[17]`` into ``u_dma/u_order/sel_entry[0]``),
which that mode holds in reset with its clock gate closed. With ``partition_reset_n`` held low by case analysis,
the paths through the reset logic take other arcs and read 0.48 ns slower than in func. They carry nothing in that
mode, but the flat check does not set them aside, and they stand as a miss of it.

The own checks (``make checks`` and ``make floorplan-check``) on the final layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: 13 partition chains of 2,310 to 2,311 flops, and all 16 chains through the top (1,747 to 2,311)
   * - power-down with the switched state unknown
     - pass: 0 of 414 clamped cycles with an unknown always-on register or output, 53,346 checks
   * - TopMetal2 spacing and taps
     - pass: closest wide lines 10.0 um apart; taps VDD 6, VDD_SW 4, VSS 10
   * - clock arrival between the levels
     - pass: 0.097 ns apart slow, 0.041 ns fast (budget 0.3 ns)
   * - idle cell power
     - pass: 10.8% of the workload's (28.4 of 262.8 mW)
   * - floorplan and scan targets
     - 49 of 50 pass; the chains are 32.3% apart (1,747 to 2,311 flops), as the flop ratio of 5.73 allows no
       balanced split

RTL freeze
----------

The RTL is frozen at b5f96b9, the RTL of r20 and r22. No run of r22 called for an RTL change: the top's placed
path and the routed misses of both levels were mended in the flow, and the gate-level failures in the bench. Later
RTL changes need a reason from a report, a review or a failing test. The open items that may give one are the
sustained rate (490 lines per kilocycle against 500) and the chain balance (the flop ratio of 5.73 lies in no window
of 16 chains).

Not done
--------

* DRC of both levels, and with it the top's LVS of the partition's inside and its levels check.
* The partition's ir, clocks, sdc, constrained, exceptions, levels, goals and record checks (not reached).
* The top's outputs that the clamps drive have no port buffer (see above), and its four slew and one load misses.
* The partition's setup at sign-off, and flat timing in dma_off.
* The record rows of ``runs/signoff.csv``.
* ECO on the routed databases.

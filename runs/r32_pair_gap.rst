r32: macro pairs apart, and the kit's full decks round the macros
=================================================================

Both levels of r31 passed sign-off, whose DRC runs the kit's main deck over each whole layout with the kit's SRAMs as
black boxes and leaves the kit's extra rules out at this size. Run through the kit's own runner with both of its
decks, the GDS of r31's partition breaks NW.b (NWell space or notch of the same net, 0.62 um) and M2.b (Metal2
space, 0.21 um) along the seams of the back-to-back staging pairs, at the partition's coordinates and, through the
partition's cell, at the top's. r32 lays out both levels again with the pairs apart, adds a check that runs both
decks round every macro edge, and mends what that check found at the top. RTL, constraints, netlists and the
outline are those of r31.

Cause
-----

Both SRAMs of the kit draw layers up to the top edge of their cell, the edge opposite their pins. Measured on the
cells' own GDS, from that edge:

.. list-table::
   :header-rows: 1

   * - Layer
     - Staging macro (2P 256x32)
     - Tag macro (1P 256x32)
   * - NWell
     - 0 um
     - 0 um
   * - Metal2
     - 0.030 um
     - 0.025 um
   * - Metal4
     - 0 um
     - 0 um
   * - Metal1
     - 0.290 um
     - 0.285 um
   * - Activ
     - 0.245 um
     - 0.240 um

Both floorplans stood each pair's upper macro, mirrored, with its top on the lower one's top. The two NWells then
touch where both reach the edge and leave notches under 0.62 um where one stops short. On r31's partition the kit's
main deck gives 16 NW.b markers on the four seams, at (1083.61, 295.73), (1369.16, 295.73), (1609.83, 295.73) and
(2311.88, 295.73) um and their like, as the request named them; a run of the extra rules on the same windows was
stopped after two hours, so the M2.b markers were not seen here. At a 0.1 um gap both macros give NW.b; abutted, the
tag macros give no marker.

Mends
-----

1. The upper macro of each pair stands ``macro_pair_gap`` (2 um) above its lower one, at both levels (c8e7f40). 2 um
   clears the widest spacing between the layers drawn at that edge, 1.8 um of PWell between NWells of different nets
   (NW.b1). The gap lies in both macros' halos, so no row stands in it; the partition's middle band and the top's tag
   channels give up the height (channels of 163 um between tag pairs, 82 um at the ends). The floorplan check takes
   the backs of a pair at exactly the gap and fails abutted backs.

2. The top laid out in the new outline missed setup by 0.749 ns at global route (trial r32a), from
   ``u_tag/read_word[6][1]`` through the way compare of core 1. At the density of 0.80 the placer had filled the
   middle tag channel with core 0's event unit (46,700 um2 of cells in its 70,900 um2); the global route there ran
   at up to 171% of capacity, and the tag read registers' gated clock net (0.76 ns where placement estimated
   0.21 ns) and their data nets detoured round it. Routed anyway with the gate lifted to -1.0 ns, its ECO ended at
   -0.532 ns. Three placements went to the global route on the same floorplan: the event units padded by one site
   (-0.258 ns) or two (+0.023 ns), and a density of 0.70 (+0.116 ns, 1,280 gcell edges over their adjusted
   capacity against 2,841), which leaves the channel 34,800 um2 of cells. Holding the event units east of the
   column instead overflowed the global route. The top now places at 0.70 (2a6b464).

3. The new check (below) found 7 M1.e markers on that top (trial r32b): Metal1 wires of the router 0.18 um from the
   pin edges of the mirrored tag macros 3 and 5, along their channels, where the kit asks 0.22 um beside Metal1
   wider than 0.3 um. The router sees the macros' Metal1 only as an obstruction. The macros' pins are on Metal2 and
   Metal4 and their halos hold no rows, so the top's floorplan blocks Metal1 over each tag macro's halo (53a8675).
   The partition's bands give no such marker, and its floorplan is as in mend 1.

Rule decks round the macros
---------------------------

``checks/drc_windows.py`` (``make drc-windows-check``) draws a band along every edge of every macro placed in a
level's top cell, from 3 um inside to 10 um outside, cuts the bands in 400 um squares with a 25 um border and runs
the kit's runner with its main deck and its extra rules on each, density off. The partition's run covers its eight
staging macros, and the top's its twelve tag macros and the partition's outline; the partition's own macros are
left to the partition's run, whose cell the top places unchanged.

.. list-table::
   :header-rows: 1

   * - Layout
     - Windows
     - Cut
     - Markers in the bands
     - Markers in the borders only
   * - r31's partition (main deck)
     - one, all eight macros' bands
     - 
     - 16 NW.b on the pair seams
     - not counted
   * - trial r32b's top
     - 34
     - 1.696 mm2
     - 7 M1.e at the pin edges of tag macros 3 and 5
     - 
   * - r32 partition
     - 15
     - 1.099 mm2
     - 0
     - 31,022
   * - r32 top
     - 34
     - 1.696 mm2
     - 0
     - 50,428
   * - r32, bad input (upper macro of one pair 0.1 um above the lower)
     - 2 at each level
     - 0.048 and 0.030 mm2
     - 132 NW.b at each level
     - 

The r32 figures come from ``make drc-windows-check`` and ``make drc-windows-check-spoiled`` with the check as
committed at e80b7e2; the first took 32 min on 11 cores (313 core-minutes), the second 6 min. The r31 and r32b
figures come from earlier forms of the same script on those layouts. The rest of each level, the rows between the macros and the die's edge, gets sign-off's main deck alone, and
the density rules run nowhere, since neither level has metal fill.

Layout
------

.. list-table::
   :header-rows: 1

   * - 
     - Partition r31
     - Partition r32
     - Top r31
     - Top trial r32a
     - Top trial r32b
     - Top r32
   * - pair gap, density
     - 0, 0.68
     - 2 um, 0.68
     - 0, 0.80
     - 2 um, 0.80
     - 2 um, 0.70
     - 2 um, 0.70, no Metal1 over the tag halos
   * - worst setup, placed (ns)
     - +0.10
     - +0.10
     - +0.53
     - +0.36
     - +0.71
     - +0.56
   * - global route, worst setup (ns)
     - 
     - -0.153
     - -0.11
     - -0.749
     - +0.116
     - -0.207
   * - gcell edges over adjusted capacity
     - 766
     - 768
     - 2,165
     - 2,841
     - 1,280
     - 1,173
   * - after the routed ECO, setup / hold (ns)
     - +0.0506 / +0.090
     - +0.0173 / +0.0882
     - +0.0874 / +0.0806
     - -0.5319 / +0.0857
     - +0.0406 / +0.0453
     - +0.0545 / +0.0401 (shift hold +0.0404)

The partition's slow and fast mean clock insertion is now 2.1544 and 1.0130 ns (r31: 1.9892 and 0.9425), so the
top puts one buffer (``sg13g2_buf_2``) ahead of ``u_dma/clk_sys`` where r31 had two; the gap left at the tree is
-0.0155 ns at the slow corner (+0.1745 ns before it). Both final DEFs, built again from an empty build folder in a clean clone of e80b7e2
with 8 threads, are byte for byte those of r32 (the top was built with 6).

Sign-off and own checks
-----------------------

Whole sign-off runs, recorded with ``--record``: the partition at 2a6b464 (-j 4, 122 min) gives SIGNOFF PASS, all
29 checks: setup +0.0178 ns, hold +0.0882 ns, 204.88 mW, VDD_SW 0.097%, VSS 0.074%, LVS 476,508 instances, DRC
0 markers with 590 rules, coverage 99.0% of lines and 98.6% of branches, mutants 26 of 30 and 18 of 20 in control.
The top after it, at e80b7e2 (-j 10, 23 min), gives SIGNOFF PASS, all 30 checks, levels, LVS with the partition
inside and DRC among them: setup +0.251 ns, hold +0.091 ns (fast, every mode), 258.79 mW, VDD 0.392%, VDD_SW 0.726%,
VSS 0.562%, LVS 85,641 instances, electrical 28 of 28, coverage 98.9% and 98.5%, mutants 28 of 30 and 17 of 20.
Both runs read the kit's SRAMs as black boxes in their DRC and leave the kit's extra rules out.

Excerpts of the two sign-off logs (the checks' verdict lines and the last line):

::

   partition  PASS  electrical   19 of 19 items passed, 3722 s
   partition  PASS  slack        30 of 30 items passed, 3730 s
   partition  PASS  drc          3 of 3 items passed, 3781 s
   partition  PASS  lvs          10 of 10 items passed, 3856 s
   partition  PASS  ir           2 of 2 items passed, 5801 s
   partition  PASS  routing      6 of 6 items passed, 7221 s
   partition  SIGNOFF PASS fennel_dma: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   top        PASS  electrical   28 of 28 items passed, 245 s
   top        PASS  slack        69 of 69 items passed, 249 s
   top        PASS  routing      6 of 6 items passed, 435 s
   top        PASS  ir           3 of 3 items passed, 922 s
   top        PASS  drc          3 of 3 items passed, 1140 s
   top        PASS  lvs          11 of 11 items passed, 1171 s
   top        PASS  levels       1 of 1 items passed, 0 s
   top        SIGNOFF PASS fennel_scu: 30 passed; not applicable: frozen, rebuilt, faults, record


``make flat-timing`` on r32's hand-off views:

::

   mode  dma_off  corner  fast  setup_wns  1.984  setup_tns  0.000  hold_wns  0.091  hold_tns  0.000
   mode  dma_off  corner  slow  setup_wns  0.099  setup_tns  0.000  hold_wns  0.241  hold_tns  0.000
   mode  func     corner  fast  setup_wns  2.007  setup_tns  0.000  hold_wns  0.042  hold_tns  0.000
   mode  func     corner  slow  setup_wns  0.017  setup_tns  0.000  hold_wns  0.241  hold_tns  0.000
   mode  shift    corner  fast  setup_wns  6.122  setup_tns  0.000  hold_wns  0.042  hold_tns  0.000
   mode  shift    corner  slow  setup_wns  5.053  setup_tns  0.000  hold_wns  0.241  hold_tns  0.000
   flat timing: PASS, 12 figures

The worst setup path is the recovery check of ``u_snoop1/request_read_select[2]`` against the synchronized reset
from ``u_sys_reset_sync/stage_2`` (+0.017 ns). The clock check reads the levels 0.097 ns apart at the slow corner
and 0.113 ns at the fast one (budget 0.3 ns).

Own checks on r32: the route checks of both levels (no router violation) and, each also on its spoiled input,
which fails as it must, scan shift (16 chains of 2,237 to 2,256 flops), power-down on the RTL and on both final netlists (65,153 checks), layout
(TopMetal2 spacing and taps), isolation, always-on clock, UPF, clock check, idle power (11.0%, 28.6 mW against
260.5 mW) and the rule decks round the macros. The floorplan check still fails on the planned utilization alone
(64.1% and 58.2% against 62%; placed 59.7% and 56.0%), as ``signoff/pending`` lists it; its channel check takes the
2 um pair gaps. On r32's top two of the partition's three ``cl_type`` outputs reach their clamps through a hold
buffer and a delay cell, so the spoiled power-down run on the final netlists found 65 of its 67 clamps and stopped;
it now follows each pin forward through such cells (509467f) and fails as it must. ``make handoff-results`` lists
34 files.

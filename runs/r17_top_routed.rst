r17: the top routed, and the hand-off views
===========================================

r17 lays out the top of the netlist of r13 against the routed partition of r15 and writes the hand-off views of both
levels. It is the first run in which the repairs' buffering against crosstalk is off at the top.

Crosstalk buffering and the top's area
--------------------------------------

In the top's earlier placements the timing-driven global placement grew the cells by a third before any repair of
its own (``GPL-0107 ... repair_design delta area: 130070.713 um^2 (+33.34%)``), and 11,474 ``rebuffer`` cells
stood in the placed top, 6,261 of them on nets between the units and the partition. The router's repairs buffer
nets at a hardened block's inputs and over it against crosstalk, which no limit of this design asks for. With that
turned off at the top through the timing hook, the same step added 7.7%, and the placed top met setup.

.. list-table::
   :header-rows: 1

   * - Top, placed
     - Crosstalk buffering on
     - Off
   * - growth of the first placement repair
     - +33.3%
     - +7.7%
   * - cells over the scan netlist, placed
     - +35%
     - +9%
   * - cells over the scan netlist, routed
     -
     - +20%
   * - WNS placed (ns)
     - -0.51
     - 0.00

The region had been sized for 40% in the meantime, and so stood at 54.8% placed. Run r18 sizes it for the kit's 20%
again, which the routed top now matches.

Antenna diodes
--------------

The first global route of the top put a diode at every partition input and beside every top-level gate that the
partition drives, 2,192 in all. About 1,100 of them went to the clamps of the 40 um east strip, which they filled, and
the route overflowed there:

::

   [WARNING GRT-1285] 705 nets must cross the edge of the area from (705.6, 0.0) to (3691.2, 1807.2) um, but at
   these settings the router counts 153 tracks across it, so the route can't finish. Macros there: u_dma.

By our estimate a wire of under 50 um stays below the kit's ratio of 200 even on the smallest gate, so a diode now
goes only where the top's wire spans more than that: 573 diodes, and the global route had no overflow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Top, step
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - placed
     - 0.00
     - 0.00
     -
   * - tree and setup repair
     - +0.48
     - 0.00
     - -0.57 (slow, before repair)
   * - hold repair, functional and shift (787 buffers)
     - +0.48
     - 0.00
     - +0.10
   * - global route, after its repair
     - -0.19
     - -1.07
     - +0.06
   * - detailed route
     - not read
     -
     -

The stage's figures after the detailed route (+0.65 ns of setup, -0.47 ns of hold at the slow corner) were read
without the extracted wires, as in r15, and are withdrawn; run r19 reads the routed top correctly.

The tree has 909 buffers and 18 levels. The top's registers are clocked 1.30 to 2.70 ns after the root, and the
partition's clock gate at 0.76 ns, so that the registers behind it, about 2 ns further by the partition's timing
model, come near the top's latest. The detailed route of the top closed at 0 violations in 20 s, and its GDS
holds 462 cells, the partition's GDS among them.

``make handoff`` wrote every view of both levels in 1 minute 53 seconds: abstract, netlist, GDS, a timing model and
a SPEF for each corner, and the constraints of each mode. Its timing models were written without wires, like the
figures above, and were written again in r19. Not run: sign-off's checks on either level, the strict
antenna deck, and the static drop on the routed levels. ``hclk`` got no tree of its own (``Clock net "hclk" has 1
sinks``), since it reaches only the test clock multiplexer; whether the register flops behind it are reached by a
tree of their own is unchecked.

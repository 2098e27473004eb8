r15: the partition routed
=========================

r15 lays out the netlist of r13 in the new partition floorplan: 150 um edge bands above and below the macro pairs,
the middle band between them taking the rest of the height, and 240 um between the macro columns. The ordering
table now stands in the middle band, and so do its entries' gated trees.

.. list-table::
   :header-rows: 1

   * - Step
     - r14 (ns)
     - r15 (ns)
   * - WNS after the tree and its repair
     - -0.75
     - -0.39
   * - first global route
     - -2.73
     - -1.18
   * - after repair and the second route
     - -3.64
     - -0.97
   * - skew on the global routes, clock gates' pins included
     - 2.27
     - 1.59
   * - hold on the global routes
     - -0.56
     - -0.10
   * - tightest place of the global route
     - 140%
     - 112%

What still missed at global route is the ordering table's own logic, 31 to 35 gates deep:

::

   register            start                                  slack   logic   buffer  wire    gates
   u_order/evchk_busy  u_order/check_line[0][7]$_DFF_P_/CLK   -968.7  1827.9  3307.2  1438.7  10
   u_order/close_line  u_order/phase[34][3]$_SDFFE_PP0P_/CLK  -578.5  4358.9  705.3   962.3   35

The detailed route's gate stands at -0.2 ns. We let this run route at -1.0 ns, since the misses were the RTL's and
the route was to show whether the floorplan routes at all. It did: the router closed at 0 violations in 2 minutes
(about 10 minutes of CPU time on 5 threads), with no antenna violation, and the GDS (249 cells) was merged in under
a minute. The route's first pass wrote no DEF or netlist, which the stage now does. Area 4,231,555 um2, 61% of the
core.

The timing that the stage and the views reported after extraction (setup +0.37 ns, hold -0.69 ns at the slow
corner) was read without the extracted wires: the router's ``extract_parasitics`` hands its result to the timer
only with ``-for_timing`` or through a SPEF, which run r18 found. Those figures are withdrawn, and so are the
partition views of this run.

r16: repair on the extracted wires
----------------------------------

We tried the router's own repair of routed timing after the detailed route, through a hook, with the fill cells
taken out to make room. Its first reading of the routed database was far from the stage's report:

::

   [INFO RCX-0910] Routed: setup slack -13.050, total -70981.400, hold slack -0.660, pins at or over limits 19945.

It repaired hold to +0.01 ns and ended at -10.4 ns of setup. We took the hook out again. Run r18 showed that this
reading came from the kit's extraction rules for the other flow (``ihp-sg13g2.max.magic.rules``), which the stage
passed to the repair, and not from the route.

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
a minute. On extracted wires the slow corner met setup, as the closing notes lead one to expect after a global route
that read 0.6 to 1 ns worse.

.. list-table::
   :header-rows: 1

   * - Corner (extracted)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - slow
     - +0.37
     - -0.69
     - -101.6
   * - typical
     - +0.87
     - -0.36
     - -37.8
   * - fast
     - +1.07
     - -0.28
     - -41.3

Hold failed on the routed wires. The worst path is the staging macros' write data, whose hold time is 1.0 ns at the
slow corner, against a macro clock pin that the routed tree reaches 0.17 ns after the data register:

::

   1.180 ^ u_stage/g_macro[0].u_sram/a_din[26]$_SDFFE_PP0P_/CLK
   1.700 ^ u_stage/g_macro[0].u_sram/u_macro/A_DIN[26] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   1.382 ^ u_stage/g_macro[0].u_sram/u_macro/A_CLK
   1.009    2.391   library hold time
                    -0.691   slack (VIOLATED)

The hold stage had left +0.05 ns on placement estimates and the global route -0.10 ns, so the estimates miss how the
routed tree reaches the macros. The route's first pass also wrote no DEF or netlist, which the stage now does. Area
4,231,555 um2, 61% of the core.

r16: repair on the extracted wires
----------------------------------

We tried the router's own repair of routed timing after the detailed route, through a hook, with the fill cells
taken out to make room. Before it changed anything, its first reading of the same routed database was far from the
stage's own extraction:

::

   [INFO RCX-0910] Routed: setup slack -13.050, total -70981.400, hold slack -0.660, pins at or over limits 19945.

It then repaired hold to +0.01 ns and ended at -10.4 ns of setup on its own parasitics, in both a session with the
slow corner alone and one with the slow and fast corners. We have not found why it reads the wires so differently
from ``extract_parasitics`` with the same rules, and took the hook out again. The route of r16 is therefore that
of r15, and its hold misses stand: -0.69 ns at the slow corner, -0.28 ns at the fast one, all into the staging
macros' inputs. The next attempt is a larger hold margin at the macros' inputs before routing, or repair in an
incremental route of our own.

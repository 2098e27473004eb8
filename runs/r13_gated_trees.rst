r13 and r14: the gated trees of the ordering table
==================================================

r13 took a new netlist of the RTL of the working tree (155,269 cells) through the same stages. Placement and the
tree now nearly met setup (-0.33 ns after the tree's repair), but the global route again lost nanoseconds, and the
detailed route refused to start:

::

   detailed route: worst setup slack at global route -8.491 ns, limit -5 ns

The clock skew on the global routes was 4.96 ns. The latest register is clocked through the gate of entry 0 of the
ordering table, whose tree has single wires of 0.89 pF and 0.74 pF:

::

   1    0.889    0.177    0.204    1.767 v clkbuf_2_0_0_u_order__000021_/Y (sg13g2_inv_8)
   3    0.212    0.242    3.007    4.775 v clkbuf_3_0_0_u_order__000021_/X (sg13g2_buf_8)
   4    0.738    0.212    0.260    5.247 v clkbuf_5_1__f_u_order__000021_/Y (sg13g2_inv_8)
   1    0.022    0.310    1.569    6.817 ^ clkbuf_leaf_7_u_order__000021_/Y (sg13g2_inv_4)

The staging macros close every vertical layer, and the tightest place of the route (142%) was the 80 um channel
between the two macro columns. Wires between the bands that did not fit there went round the columns' outer ends.
Two changes to the tree did not help, each tried on the r13 placement with a plain global route:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency (ns)
     - Skew at global route (ns)
     - WNS at global route (ns)
   * - as in the flow
     - 1.97 to 2.12
     - 3.28
     - -5.91
   * - buffers at most 200 um apart
     - 3.67 to 3.80
     - 3.76
     - -6.63
   * - clock trunks on Metal3 to Metal5 only
     - 1.97 to 2.12
     - 2.80
     - -7.07, with overflow

r14 widened the channel between the columns to 240 um, six times the channel minimum, on the same netlist. The
global route then lost much less, but the skew stayed at 2.27 ns:

.. list-table::
   :header-rows: 1

   * - Step
     - r13, 80 um (ns)
     - r14, 240 um (ns)
   * - WNS after the tree
     - -0.33
     - -0.75
   * - first global route
     - -5.91
     - -2.73
   * - after repair and the second route
     - -8.49
     - -3.64
   * - skew on the global routes
     - 4.96
     - 2.27
   * - hold on the global routes
     - -2.71
     - -0.56

Routing the clock nets first, each held to 1.3 times its span, changed nothing (skew 2.06 ns, WNS -2.73 ns). The
tree of entry 4 in r14 shows the cause: its buffers run from the gate at (2127, 1300) down to (1607, 593) and
(1381, 162), under the lower macro pairs, and back up to (2250, 1232). Half of the ordering table's 7,068 flops
stood below the lower pairs, because the table takes 1.2 mm2 and the middle band, a third of the height, could not
hold it. Each entry's gated tree therefore crossed a macro row twice, which the placement estimate of the tree does
not see. Run r15 gives the middle band most of the height. Not run: detailed route, GDS.

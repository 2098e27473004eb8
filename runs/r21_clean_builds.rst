r21: clean builds as CI runs them
=================================

r21 is three clean builds of both levels at 8 threads, as ``.ci/run`` makes them on an empty build folder, taken
after r20 to check the landing. They found two faults, both fixed, and one constraint that was taken back.

.. list-table::
   :header-rows: 1

   * - Build
     - Change against r20
     - Top placed / routed WNS (ns)
     - Finding
   * - a, 301b104
     - ``hresetn`` timed on ``hclk`` with the 9 ns AHB budget
     - -2.82 / not routed
     - the path from ``hresetn`` into ``u_sys_link_reset_sync`` took the input budget into the 6.67 ns crossing
       bound, -3.36 ns at global route, and the router's gate stopped the top; the scan check then fell back to
       the placed top and saw chain 2 shift unknowns
   * - b, 244f533 with the stitch fix
     - as a, with that path a false path and the ``scan_out`` tie renamed
     - +0.57 / +0.09
     - all 16 chains shift; the early check fails the false path, because it leaves a crossing unbounded
   * - c, fd9a391
     - ``hresetn`` bounded as an asynchronous input again, the stitch fix kept
     - -1.06 / -0.73
     - the same figures as r20 at both levels, so the thread count changes nothing; early, scan and route checks
       as CI expects them

The scan fault was in the written netlist, not in the layout. The top's synthesis fed ``ahb_hresp`` from the tie of
``scan_out[2]`` through the port's own net. Stitching moved the port onto the chain's last flop and left the old
net with the port's name, so the netlist written from the database joined them again and drove ``scan_out[2]``
from both. The stitch now renames such a net (``scan_tie_2``). In r20 the same sharing did not occur.

Build b shows how much the top's placement follows its constraints: with one more budgeted input the top placed
at +0.57 ns instead of -1.06 ns and routed at +0.09 ns. The worst placed path of r20 and c (the tag read word into
``u_tag/lk_rsp_kind``, 3.5 ns of estimated wire with a detour of 4.3) is therefore one the placer can shorten,
which is the next step for the top.

The partition was the same in all three and in r20: +0.07 ns placed after repair, +0.10 ns at global route and
-1.17 ns routed.

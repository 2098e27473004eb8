r20: first full pass of both levels at the present RTL
=======================================================

r20 is the first run of both levels from synthesis to GDS and the hand-off views on the RTL of 1ccfe46, which
holds the registered readies, the closing store, the 32 read operations a port and the release of entries behind
a read once its line is in its slot. It ran on a clean build folder with 6 threads: both syntheses, both layouts
and ``make handoff`` took 22 minutes together, each detailed route under 2.5 minutes. The router's setup gate was
opened to -3.0 ns, as CI does, so that both levels reach GDS.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (flops), synthesis
     - Placed in region
     - Die or block
   * - ``fennel_dma``
     - 144,466 (30,042)
     - 58.0% of 7.104 mm2
     - 2979.84 x 2415.42 um, at x = 683.52 um in the top
   * - ``fennel_scu``
     - 20,745 (5,241)
     - 58.9% of 1.892 mm2
     - 3713.76 x 2475.90 um (9.195 mm2, 3:2)

Both levels were planned at 62.0% and 61.9% with scan, tree and repair counted, which the floorplan check passes.

Timing at the slow corner, as each stage's report gives it (ns):

.. list-table::
   :header-rows: 1

   * - Step
     - Partition WNS / TNS
     - Partition hold
     - Top WNS / TNS
     - Top hold
   * - placed, before repair
     - -1.75 / -1,946
     -
     - -1.06 / -2.05
     -
   * - placed, after repair
     - +0.07 / 0
     -
     - -1.06 / -2.05
     -
   * - tree and setup repair
     - -0.10 / -0.46
     - -0.54
     - -0.94 / -0.94
     - -0.45
   * - hold repair, both modes
     - -0.05
     - +0.10
     - -0.90
     - +0.10
   * - global route, after its repair
     - +0.10 / 0
     - +0.03
     - -0.96 / -9.34
     - -0.04
   * - routed, extracted
     - -1.17 / -120.75
     - +0.11
     - -0.73 / -4.95
     - +0.07

The router reported no violation and no antenna violation at either level. The global route of the partition
left 2,614 edges (3,096 tracks) over the capacity that it adjusts for the detailed router, all with free tracks,
with the tightest window at 119% near (1469, 2002) um and 2.1% of the block over 100%. The top's tightest window is
154%, with 0.7% of the die over 100%.

Where the time goes
-------------------

The partition meets at global route and loses 1.27 ns once the wires are extracted. Its worst routed paths are
long wires with few buffers: ``dma_idle`` from the phase of entry 93 (4.34 ns of wire over 1.41 mm, no buffer),
``evchk_busy`` from the table (2.47 ns of wire), and the merge's ``used`` and ``named`` and the table's
``has_pred`` from ``u_merge/copy_entry`` (2.6 ns of wire, 2.8 mm with a detour of 3.0). The repair after the
global route saw these nets shorter than the router laid them. A repair on the routed database is the next step.

The top's worst routed path is ``scan_in[2]`` into the scan input of ``u_regs/parity_info[21]`` (-0.73 ns),
which the func mode times against its 3.3 ns input budget although ``scan_en`` is held low. The next are from
``u_tag/stage_4_tag`` to the snoop request of core 1 (-0.40 ns, 3.2 ns of buffers over 0.94 mm). At placement
the worst path was the tag read word into ``u_tag/lk_rsp_kind`` (-1.06 ns, a wire with a detour of 4.3), which
the global route no longer shows.

Flat timing of both levels
--------------------------

``make flat-timing`` read both hand-off netlists and their extracted parasitics, one session for each mode and
corner (``build/flat``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup WNS / TNS
     - Slow hold
     - Fast setup
     - Fast hold
   * - func
     - -1.173 / -122.2
     - +0.074
     - +1.611
     - +0.007
   * - dma_off
     - -1.256 / -365.7
     - +0.074
     - +1.611
     - +0.007
   * - shift
     - +5.463
     - -0.227
     - +6.199
     - -0.114

The shift hold miss is ``scan_in[2]`` into ``u_regs/parity_info[21]``, whose input delay is taken from a clock
arrival inside the partition (3.18 ns) while the top's register sees 3.5 ns. The dma_off setup TNS is larger
than func's, so that mode still times paths inside the partition that are off, which the next pass must look at.
The flat run found 122 drivers without parasitics: 120 unused tag macro outputs (``A_DOUT[22]`` to ``[31]``) and
two partition buffers (``rebuffer36990``, ``rebuffer51819``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r20
   * - floorplan check
     - 49 of 50 pass. Chains fail: 16 chains of 1,747 to 2,311 flops, 32.3% apart (target 5%)
   * - route check
     - both levels fail on negative routed slack, with no router violation
   * - scan check
     - every chain of both final netlists shifts, and the broken chain fails
   * - power-down check
     - passes, and the spoiled clamp fails
   * - layout check
     - TopMetal2 spacing and taps pass, and the spoiled copy fails
   * - clock check
     - insertion 1.04 to 1.62 ns in the partition and 2.03 to 2.48 ns at the top (slow); the levels' mean
       arrivals 0.103 ns apart slow and 0.035 ns fast against 0.3; the planted late partition clock fails
   * - idle power
     - 28.7 mW idle against 261.6 mW for the workload, 11.0% (limit 15%)
   * - four-state reset
     - passes, and the copy without resets fails

Sign-off
--------

``signoff run signoff/fennel_scu.toml`` ran in full on r20 beside the partition's run. The partition's was stopped
by the machine's memory limit after 35 minutes (its Python process held 29.7 GB), by which time size, grid,
antenna, equiv, macros and crossings had passed, structure had failed on ports with no listed reason, and its
bench, gatesim, mutants, power and IR could not build, because its configuration lacked the tag macros. Both are
answered in the configurations now, and that run is to be repeated alone.

The top's run, as far as it went before a second job took the memory and one of the DRC deck's parts was lost:

.. code-block:: text

   PASS  size, design, placement, grid, equiv, parasitics, corners, routing, macros, power, bench, clocks,
         exceptions, constrained, sdc, ir, gatesim
   FAIL  structure    constant ahb_hreadyout, ahb_hresp; unread ahb_htrans[0], ahb_hwdata[31:4]
   FAIL  antenna      net2419 on Metal4 at u_dma/evchk0_addr[29] (ratio 205.09, at most 200.00)
   FAIL  electrical   slew u_snoop1/beat_data[2] D 2.709 ns (at most 2.507); load input6125/X 396.7 fF (at most 300)
   FAIL  slack        setup/func/slow -0.964 ns, scan_in[2] to u_regs/parity_info[21] SCD, 34 of 12095 endpoints
                      min_period/func/slow -1.173 ns, u_dma/clk_sys
                      hold/func/fast -0.052 ns, u_tag/column_data[13] to u_tag/g_way[3] A_DIN[13]
   ERROR coverage     the workload run stopped on a null handle in the memory model's coverage build
   FAIL  crossings    29 unlisted (constant memory outputs of the partition, the chain end at scan_out),
                      hresetn into the register flops under the reset scheme, two synchronizers under old names
   ERROR lvs          inside/fennel_dma: nothing shows that the partition is clean
   FAIL  rtl          843 of 5051 registers' next states differ, bits of offset arrays paired by position
   FAIL  mutants      24 of 30 over all modules (bar 85%)

Since then the coverage build runs and reaches 99.5% of lines and 99.4% of branches, structure and the crossings
have their entries, hresetn's direct use by the register flops is a crossing of its own (run r21), and the bench
catches 25 of 30 mutants. The rtl check's pairing
is recorded as a tool item in ``signoff/pending``. Not run on r20: the DRC and LVS verdicts of the top, the
partition's timing, electrical, DRC, LVS, power and IR checks, and both levels' ``levels``, ``goals`` and
``record``.

r12: the partition's first clock tree and global route
======================================================

This is the first run of the stages after placement, on the partition synthesized from the RTL of the working tree
(173,843 cells, 27,598 flops), in the floorplan of r11. The stages ran at 5 threads: the tree in 11 s and its setup
repair in 39 s, hold repair in 6 s for both modes, and a global route in 94 s.

Clock tree and hold
-------------------

The tree of ``clk_sys`` has 6,712 buffers over 14 levels, with a latency of 2.19 to 2.37 ns and 175 ps of skew at
the registers (the bound of 130 ps is exceeded by the legalized tree; the builder asked for about 180). Setup after
the tree is the RTL's, as at placement. Hold repair at the fast corner took the worst hold from -0.70 ns (into the
staging macros' ``A_DIN``) to +0.02 ns in the functional mode with 2,321 buffers, and the shift pass added 31 more.

Global route
------------

With the closing notes' adjustments for IHP at size (0.65 on Metal2, 0.5 on Metal3, 0.15 above, and 0.8 on
Metal1), the first routes overflowed by 225,899 tracks on 100,194 gcell edges and still by about 95,000 after nine
rounds, so we stopped the stage. Routes without timing, ten rounds each, showed how much room the die holds:

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3, Metal4 and 5
     - Result
   * - 0.1 on all
     - no overflow; 3,871 edges over their adjusted room
   * - 0.2 on all
     - no overflow; 13,456 edges over
   * - 0.4, 0.3, 0.15
     - no overflow; 12,974 edges over
   * - 0.5, 0.4, 0.15
     - overflow

The stage now uses 0.4, 0.3 and 0.15, the largest shares that routed. The timed global route then had no overflow,
with its tightest place in the channel between the macro columns (144% of what the detailed router can fill).

Timing fell far on the global routes:

::

   register                         slack    logic   buffer  wire    distance  length   detour
   u_stage/g_macro[1].u_sram/a_din  -6734.0  2707.5  1223.0  5852.9  554.59    2680.84  4.834

A ``sg13g2_nand4_1`` drove 333 fF with a slew of 5.9 ns, and the launching register of that path was clocked
2.8 ns late. We added ``repair_design`` and setup and hold repair on the global routes, followed by a second route.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - after the tree and setup repair
     - -2.26
     - -2,873
     - -0.70 (slow corner, before hold repair)
   * - first global route
     - -6.73
     - -15,851
     - -1.95
   * - repair on it
     - -2.38
     - -7,098
     -
   * - second global route
     - -4.09
     - -8,519
     - -1.67

The clock skew on the global routes was 2.8 to 3.1 ns, all of it in the gated trees of the ordering table's
entries (run r13 follows it up). Not run: detailed route, GDS.

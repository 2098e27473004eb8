r18: the top's region, and reading the routed timing
====================================================

The top's region
----------------

With the crosstalk buffering off (run r17), the top's cells grew by 9% from the scan netlist to placement and by 20%
to the routed level, and the partition's by 10% and 17%. ``plan_floorplan.py`` sizes both regions for 20% again,
which gives a die of 3,662.88 x 2,441.88 um and a partition of 2,961.6 x 2,381.4 um on the netlists of r13.

.. list-table::
   :header-rows: 1

   * - Top
     - r17, sized for 40%
     - r18, sized for 20%
   * - region
     - 1.925 mm2
     - 1.787 mm2
   * - planned utilization
     - 61.5%
     - 61.5%
   * - placed utilization
     - 54.8%
     - 59.0%

``make floorplan-check`` now fails only on the chains (16 chains of 1,598 to 2,096 flops, 31.2% apart), which the
flop counts of the RTL decide.

The routed timing
-----------------

The partition's global route came out at -1.86 ns, beyond the detailed route's gate of -1.0 ns used since r15:

::

   register            start                                  slack    logic   buffer  wire    distance
   u_order/evchk_busy  u_order/check_line[1][10]$_DFF_P_/CLK  -1863.3  2212.3  3547.8  1680.0  2030.14
   u_order/job_copy    u_order/has_pred[35]$_DFFE_PP_/CLK     -874.0   3901.4  1139.2  1591.6  928.11

The worst path is the event check, which compares a core's line with every entry of the table across 2 mm; every
other end was within -0.9 ns. We routed both levels with the gate at -2.0 ns. The partition's detailed route took
8.5 minutes this time and the top's 3.4, both to 0 violations.

Reading the routed partition again showed why r15 to r17 had looked so good after routing. The router's
``extract_parasitics`` hands its result to the timer only with ``-for_timing`` or through a SPEF
(``LPN-0014 Timing and power see no wires until write_spef and read_spef bring them``), so the stage had timed
ideal wires. And the kit's rule sets for the other flow, which the stages used per corner, read the same wires
far slower than the platform's rules, which sign-off reads:

.. list-table::
   :header-rows: 1

   * - Partition, routed, slow corner
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - no wires (the stage's report until now)
     - +0.35
     - 0.00
     - -0.81
   * - kit's ``ihp-sg13g2.max.magic.rules``
     - -16.86
     - -89,317
     - -0.57
   * - platform's ``rcx_patterns.rules``
     - -1.63
     - -2,145
     - +0.07

The stages now extract with the platform's rules, with ``-for_timing`` after the route, and the views read the SPEF
that they write, so the timing models and the hand-off carry the routed wires. Sign-off derives its slow and fast
corners from that one set, and the hand-off's three SPEF files therefore hold the same wires. Run r19 repeats the
flow with these changes.

r19: both levels routed and read on their wires
===============================================

r19 repeats r18 on the same netlists (RTL of the working tree, partition 155,269 cells, top 16,670 before
placement) with the platform's extraction rules and the timer fed the extracted wires. Both levels ran from the
floorplan to GDS in 27 minutes at 5 threads, and ``make handoff`` took another 1.5 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Partition WNS / TNS (ns)
     - Partition hold (ns)
     - Top WNS / TNS (ns)
     - Top hold (ns)
   * - placed
     - -0.46 / -349
     -
     - +0.44 / 0
     -
   * - tree and setup repair
     - -0.40 / -394
     - -0.62
     - -0.32 / -3.2
     - -0.50
   * - hold repair, both modes
     - -0.40 / -394
     - +0.10
     - -0.35 / -3.9
     - +0.10
   * - global route, after its repair
     - -1.86 / -925
     - -0.29
     - -0.81 / -36.5
     - +0.03
   * - routed, slow
     - -1.63 / -2,143
     - +0.07
     - -0.71 / -11.4
     - +0.18
   * - routed, typical
     - +0.03 / 0
     - +0.09
     - +1.03 / 0
     - +0.08
   * - routed, fast
     - +0.51 / 0
     - +0.01
     - +1.78 / 0
     - +0.07

.. list-table::
   :header-rows: 1

   * - Level
     - Global route
     - Detailed route
     - Cell area (um2), utilization
   * - partition
     - no overflow, tightest 114%
     - 0 violations, 8.5 min, no antenna violation
     - 4,212,469, 61% of the core
   * - top
     - no overflow, 473 diodes at the partition's edge
     - 0 violations, 9.4 min
     - 8,169,296 with the partition, 59.0% of its region placed

The partition's misses are the ordering table's, led by the event check across the table (``u_order/evchk_busy``).
The top's worst paths start at the clamp enable, which reaches the tag pipeline through ``u_tag/macro_enable`` and
every clamp, as in r10; the clamps are open in the functional mode by the mode table, but the functional
constraints do not say so:

::

   register                      start                           slack   logic   buffer  wire
   u_tag/macro_enable            u_power/clamp_on$_DFF_PN1_/CLK  -713.1  2231.8  2660.7  1273.0
   u_snoop0/request_write_index  u_tag/stage_4_line[21]$_...     -384.5  2822.4  684.5   2485.5

The top's tree now reaches its sinks 1.28 to 3.75 ns after the root. The partition's views carry its routed clock
latency, and the top's registers are delayed toward it, but not evenly; we have not yet measured the top's
registers against the partition's at the boundary. ``hclk`` again has no tree of its own.

Sign-off's reading of the partition
-----------------------------------

``signoff run signoff/fennel_dma.toml --only slack,electrical`` on the routed partition (11 minutes at 5 cores)
reads it worse than the flow, since it extracts the slow corner with the rules' maximum and adds its derates:

::

   fail setup/func/slow_1p08V_125C: -2.2857 ns (at least 0), u_order/shared_any$_SDFF_PP1_/Q to u_order/pred[63][2]$_DFFE_PP_/D; 4329 of 55834 endpoints miss, by 3570 ns in all
   fail output_setup/func/slow_1p08V_125C: -0.90073 ns (at least 0), u_order/lk_req_addr[21]$_DFFE_PP_/Q to lk_req_addr[21]; 65 of 938 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.037279 ns (at least 0), u_order/g_entry[73].line_q[18]$_DFF_P_/Q to u_order/g_entry[87].line_q[18]$_DFF_P_/SCD; 7 of 55834 endpoints miss
   fail slew/func/slow_1p08V_125C: 16 pins over; worst rebuffer2444/A 2.995 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 8 pins over; worst rebuffer11988/X 411.3 fF (at most 300)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: cfg_update_mode[1], cfg_update_mode[2], cfg_update_mode[3]

So the flow's own slow-corner figure is about 0.65 ns optimistic against sign-off, and hold along seven scan links
of the table misses by up to 37 ps at the fast corner, inside the 0.1 ns margin that the flow aimed for on estimated
wires. The slew and load misses are nets that the detailed route made longer than the global route's repair saw,
and three inputs lost their port buffers to repair. None is mended yet; a repair of slew, load and hold on the
extracted wires, routed incrementally, is the next step.

Not run or unchecked: sign-off's checks other than slack and electrical on the partition, any check of the
top by sign-off, the kit's DRC and LVS decks on either GDS, the strict antenna deck at the top, the static drop on
the routed levels, and flat timing across the boundary. Both levels were routed with the detailed route's gate at
-2.0 ns, beyond its default of -0.2 ns.

r05 to r07: the first netlists of the RTL
==========================================

The RTL of all units stood in the working tree, though the file lists of the design descriptions did not name the
ordering table, the tag pipeline, the event units and the snoop engines yet. We synthesized both levels from it with
``tools/synth.tcl`` into ``build/layout/syn`` and ran every layout stage on those netlists.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area
     - Plan of the budgets
   * - ``fennel_dma``
     - 188,811
     - 26,515
     - 2.797 mm2
     - 80,000 cells, 14,000 flops
   * - ``fennel_scu``
     - 17,067
     - 4,761
     - 0.351 mm2
     - 25,000 cells, 3,000 flops

At 62% the partition needs a core of 7.40 mm2, and the die grows to 3,753.6 x 2,502.4 um (9.39 mm2), against the
6.32 mm2 of the budgets. The partition is also above the 160,000 cells of its limits file. Its flops give a ratio
of 5.57 to the top's, inside no window of the 16 balanced chains, so the chains come out at 2,040 and 1,587 flops,
28.5% apart (``make floorplan-check``).

r05: read registers and the top's spread
-----------------------------------------

Only 6 of the 512 read registers of the staging macros were found and fixed at their pins. The staging wrapper
loads its read registers under an enable, and synthesis builds the hold multiplexer from an AND-OR gate and an
inverter, so the macro output reaches its register through two cells. The read path then missed:

::

   u_stage/g_macro[6].u_sram/b_read[30]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.12    6.57   -0.45 (VIOLATED)

At the top the worst path ran inside one snoop engine, 3.9 mm between its registers, with 11.8 ns of buffers. The
picture showed the west column full and the top's logic spilled along the north band and the east strip. The top's
region counts both bands, 0.37 mm2 together, of which the registers, power controller, clamps and port buffers use
about a tenth, so the west column ran at about 76% while global placement aimed at 68%.

r06: fixes
----------

``macro_registers.tcl`` now follows a data output through up to three cells that drive nothing else (commit
f9bd13f), so all 512 staging read registers and the 264 tag read registers stand at their pins. The north band went from 16 to 8 rows
and the east strip from 125 to 84 sites, sized from what they hold, and the top's global placement density went to
0.80. The scan chains now run down and up a column each, with their ports placed over their ends.

r07: the band's supply
----------------------

With 8 rows, the band's rows over the partition met only a VDD strap of TopMetal2, and their VSS rails were fed
from the band's ends: the drop estimate read 0.59 V on VSS there. The band went to 12 rows, the TopMetal2 pattern
now starts at the band's rows with VSS 26 um above VDD, so both cross them, and the top's TopMetal2 widened to
16 um. The estimate also left the clock gates out, since before the tree each of them carries a whole clock net (the
partition's view gives its clock pin 79 pF, and its clock gate read 0.55 V).

.. list-table::
   :header-rows: 1

   * - Run
     - Partition WNS / TNS (ns)
     - Top WNS / TNS (ns)
     - Read paths, partition / top
   * - r05
     - -2.46 / -3,670
     - -7.02 / -296
     - -0.45 / +0.74
   * - r06
     - -3.00 / -4,176
     - -1.96 / -633
     - +0.29 / +0.74
   * - r07
     - -3.17 / -4,352
     - -3.42 / -95
     - +0.29 / +0.74

.. list-table:: Static drop in r07, vectorless at activity 0.2, typical corner
   :header-rows: 1

   * - Net
     - Partition (321 mW)
     - Top (93 mW, with the partition's 321 mW)
   * - VDD
     -
     - 3.6 mV
   * - VDD_SW
     - 2.6 mV
     - 7.6 mV
   * - VSS
     - 5.6 mV
     - 6.4 mV

The remaining misses are paths of the RTL, not of the floorplan:

* Partition, -3.17 ns: ``u_order/phase`` to ``u_order/pred`` takes 4.1 to 4.5 ns of logic, before 2.0 ns of
  buffers and 2.4 ns of wire inside the table. ``u_order/last`` to ``u_merge/owner`` takes 3.9 ns of logic over
  2.1 mm. ``lk_req_ready`` (3.0 ns input delay) to ``u_order/sel_line`` takes 2.8 ns of logic.
* Top, -3.42 ns: ``dma1_wvalid`` (3.3 ns input delay, east edge) to ``u_power/dma_clock_enable`` crosses 3.8 mm.
  ``u_power/clamp_on`` to ``u_tag/macro_enable`` crosses 4.9 mm and fans out to every clamp on the way (6.6 ns of
  buffers). ``u_tag/stage_4_line`` to ``u_snoop0/credits`` and ``u_tag/read_word`` to ``u_tag/parity_way`` spend
  5.9 to 6.2 ns in buffers on high-fanout nets.

The top's placed utilization is 65.5%, over the 62% plan: its cells grew 37% from the scan netlist, mostly in
repair of the missed paths above. Not run: the clock tree, routing, hold and sign-off's drop at workload power. Run
time for both levels, every stage, at 6 threads: 81 s.

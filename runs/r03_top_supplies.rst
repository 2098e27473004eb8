r03: VDD of the east strip and the shared VSS
==============================================

The first top grid gave the partition a macro grid of its own with TopMetal2 straps of VDD_SW and VSS, and the core
grid TopMetal1 and TopMetal2 straps of VDD and VSS. The power grid generator stopped the core grid's TopMetal2 at
the partition, so the partition's VSS straps were cut off from the rest of VSS:

::

   [WARNING PSM-9098] Cut off from the main part of net VSS: 1 part(s) with 0 cell and 1 block pins.

A first fix bridged each of the 18 VSS straps across the gap by script. The drop on the stand-in netlists (57 mW at
the top, 171 mW in the partition, same conditions as r02) then showed the east strip short of VDD: its TopMetal2
pieces, 60 um long with a single via each, were dropped by the generator, and the strip's only feed was its own
TopMetal1 strap from the north band, 1.86 mm of 2.2 um metal, about 18 ohm. The drop rose steadily from 6 mV at the
north end to 12.3 mV at the south end of the strip.

We then ran TopMetal2 straps of all three supplies (VDD, VSS, VDD_SW, every 100 um each) across the whole die in
the core grid, and left the partition's macro grid with nothing but the connection from TopMetal2 to its
TopMetal1 pins. VDD now crosses the partition without a via and comes down in the strip every 100 um, VSS is one
piece of metal over both levels, and VDD_SW lands on the partition's pins with 792 vias. The bridges went away. Two
smaller steps followed: the first TopMetal1 pair moved to 3 um inside the west edge of the core, and the top's
TopMetal1 widened from 2.2 to 4 um.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - VDD_SW
   * - partition macro grid, bridged VSS
     - 12.3 mV
     - 11.6 mV
     - 5.0 mV
   * - three supplies across the die
     - 5.0 mV
     - 6.2 mV
     - 4.9 mV
   * - first pair 3 um inside the west edge
     - 4.4 mV
     - 5.4 mV
     - 4.9 mV
   * - TopMetal1 4 um
     - 3.0 mV
     - 5.5 mV
     - 4.9 mV

Every net passes the connectivity check. The stand-in top holds about a third of the real top's cells, so its
power is low. At 3.0 mV for 57 mW, VDD reaches the 9.6 mV share of the top at about 180 mW of top power, and VDD_SW
at about 330 mW of partition power. Sign-off's drop at workload power has not been run.

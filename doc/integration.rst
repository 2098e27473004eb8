Fennel-SCU integration
======================

Fennel-SCU is delivered as one hard macro, ``fennel_scu``, for the MCU's top level. It sits between the two cores
on its west edge, the DMA fabric and the system memory on its east edge, and the peripheral fabric on its north edge.
Inside it the DMA side is a hardened partition on its own supply, VDD_SW, which the board regulator cuts in standby
while the rest stays on VDD. What the block does at each port is given in the interface document (Fennel-SCU
interface). This page lists what the chip must provide around it.

Clocks
------

The block has two functional clocks, which are listed with their periods in the specification (Fennel-SCU
specification, section Registers, power and clocks).

* ``clk_sys`` must be the very clock of the cores' channels, the DMA fabric and the memory interconnect, because
  every core, DMA and memory port is timed against it with no synchronizer.
* ``hclk`` is the peripheral fabric's clock. It needs no phase or frequency relation to ``clk_sys``, since every
  setting and status bit crosses by a handshake inside the block.
* In test mode the block clocks every flop from ``clk_sys``, so the scan shift clock enters on that pin and ``hclk``
  is unused.

The block's timing models give the insertion delay of each clock pin, and the chip's clock tree should balance it
against the flops that meet the block's ports. The port budgets count from the mean clock arrival of the block's
registers, 31,592 of whose 36,001 lie in the partition. Inside the block the partition's registers and the top's get
``clk_sys`` within 0.097 ns of each other at the slow corner (run r32); at the fast corner the partition's come
0.113 ns later, since the two trees scale apart between the corners.

Resets
------

``rst_sys_n`` resets the ``clk_sys`` side and ``hresetn`` the registers. Both may be asserted asynchronously. The
block releases ``rst_sys_n`` through its own synchronizers. ``hresetn`` must be released in step with ``hclk``, as
AHB-Lite requires, because it reaches the register flops directly. It is timed as an AHB input, with 9 ns of the
``hclk`` cycle left to the chip, and the block checks recovery and removal against it at every register flop. On
the ``clk_sys`` side it only restarts the register link, through a synchronizer of its own. The minimum low times
and what each reset clears are in the interface document (Fennel-SCU interface, section Resets). ``rst_sys_n`` must
also reset the cores, the DMA masters and the memory interconnect, because the block forgets every line in flight.
After ``rst_sys_n`` the block clears its tag copies before any port or core channel accepts a request, so software
that starts DMA early simply waits.

Port timing
-----------

Each interface leaves the chip a share of the ``clk_sys`` or ``hclk`` cycle on both sides of the block's pins. The
shares count from the mean clock arrival at the block's port registers. Minimum input and output delays are zero.
The block's inputs may change right at the clock edge and its outputs change no earlier than the edge, so hold on
the chip's side rests on the chip's own wiring and skew.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Clock
     - Chip's share, input and output (ns)
   * - core channels, ``core0_*`` and ``core1_*``
     - west
     - ``clk_sys``
     - 2.7
   * - DMA ports ``dma0_*`` to ``dma3_*`` and memory master ``mem_*``
     - east
     - ``clk_sys``
     - 3.3
   * - register slave ``ahb_*``, its reset ``hresetn``, and ``irq``
     - north
     - ``hclk``
     - 9.0
   * - ``pwr_sw_en``
     - north
     - ``clk_sys``
     - 3.3
   * - ``scan_in``, ``scan_out``
     - north
     - ``clk_sys``
     - 3.3, and 10.0 in scan shift

Every budget assumes an sg13g2_buf_4 driving each input and 20 fF on each output. A pin that sees a heavier load or
a weaker driver needs a buffer on the chip side. ``pwr_good`` and ``rst_sys_n`` are asynchronous and bounded by
the ``clk_sys`` period inside, and ``test_mode`` and ``scan_en`` are static in function.

Core side
---------

Each core connects through four channels (snoop requests, snoop responses, events with their completion events, and
acknowledgements), all on ``clk_sys``. The block is correct only with cores that keep the rules in the interface
document (Fennel-SCU interface, section Core channels, Rules the core keeps). In short, a core bounds its open fills
and write-backs, reports only events that match its cache, waits for the acknowledgement before it acts, answers
every snoop in order and in time, never stores to a held line, and is reset with the block.

DMA ports and memory
--------------------

The four DMA ports are AXI4 slaves and the memory port is an AXI4 master. Their behaviour is in the interface
document (Fennel-SCU interface, sections DMA ports and Memory master). The chip ties the AXI signals that the block
does not carry as follows.

.. list-table::
   :header-rows: 1

   * - Signals
     - Connection
   * - ``AWCACHE``, ``ARCACHE``, ``AWPROT``, ``ARPROT``, ``AxQOS``, ``AxREGION`` and user signals of the DMA masters
     - left open at the block. Every DMA access is served as a coherent normal access whatever its attributes.
   * - ``AWLOCK``, ``ARLOCK`` into the memory interconnect
     - 0, normal access
   * - ``AWPROT``, ``ARPROT`` into the memory interconnect
     - ``3'b010``, unprivileged, non-secure, data
   * - ``AWCACHE``, ``ARCACHE`` into the memory interconnect
     - ``4'b0010``, normal, non-cacheable, non-bufferable
   * - ``AWQOS``, ``ARQOS``, ``AWREGION``, ``ARREGION`` into the memory interconnect
     - 0

The memory writes must be non-bufferable. The block closes a held line in the cores only after the write's B
response, and a core may then read the line from memory at once. A B response from a buffer on the way would let
that read overtake the write.

The memory interconnect must take 7-bit IDs and as many outstanding transactions as the ordering table has entries
(``ORDER_ENTRIES`` in the package), with responses in any order. The block sustains one line every two cycles while
the memory answers within 160 cycles, as derived in the budgets (Fennel-SCU budgets, section Ordering table).

Registers and interrupt
-----------------------

The registers take a 4 KB window on the peripheral fabric, decoded by the chip into ``ahb_hsel``. ``ahb_hready`` is
the bus's ready input and ``ahb_hreadyout`` the block's own. The register map is in the interface document
(Fennel-SCU interface, section Registers). ``irq`` is a level, active high, on ``hclk``, and goes to the interrupt
controller through a synchronizer where that runs on another clock.

Power domains and standby
-------------------------

The block has two supplies at 1.2 V over a shared VSS. VDD feeds the top level, which keeps the tag copies, the
snoop channels, the registers and the power controller. VDD_SW feeds the partition with the DMA ports, the ordering
table, the staging buffer, the merge path and the memory master. The chip brings VDD to six taps on TopMetal2 and
VDD_SW to four taps on TopMetal2 over the partition, and joins VSS in metal. VDD_SW must come from its own pads,
because the board regulator switches it apart from VDD.

The library has no isolation cells, so every output of the partition passes an always-on AND gate at the top (an OR
gate for the idle flag). While VDD_SW is off every DMA port and memory output is held low, so no valid, ready or
response reaches the fabric. The partition's inputs need no clamp.

Switched supply
~~~~~~~~~~~~~~~

The chip holds no power switch, since the kit has no switch cell. VDD_SW is switched on the board instead, where
its pads are fed by the switched output of the regulator or by a load switch after it. Nothing in the pad ring may
join VDD_SW to VDD, or VDD would feed the switched side while it is off. The block drives the switch's enable and
reads its power-good through two chip pins.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Connect to
     - Behaviour
   * - ``pwr_sw_en``
     - output, from a ``clk_sys`` register
     - the enable of the VDD_SW regulator or switch, high for on
     - high during and after ``rst_sys_n``. It falls at the end of standby entry, 16 cycles after the clamps
       close, with the partition in reset and its clock stopped, and rises as soon as a cleared STANDBY reaches
       ``clk_sys``.
   * - ``pwr_good``
     - input, asynchronous
     - the power-good output of the same regulator, high while VDD_SW is in range
     - passes a two-flop synchronizer on ``clk_sys``. After reset and after standby the block waits for it, then
       16 cycles, then clocks the partition in reset, and opens the clamps 20 cycles later. STATUS.PWR_GOOD shows
       it through a synchronizer of its own.

So the DMA side starts only once the board reports VDD_SW good, and at power-up the ports take nothing until then. A
drop of ``pwr_good`` while the DMA side is on shows in STATUS.PWR_GOOD but closes no clamp, so the board must cut
VDD_SW only after ``pwr_sw_en`` falls. The standby sequence is in the interface document (Fennel-SCU interface,
section Standby). Two board-level rules follow from it.

* ``pwr_good`` must be high only while VDD_SW is within its range. The block reads it only after ``pwr_sw_en``
  rises and does not wait for it to fall at standby entry, so a regulator whose power-good lags its output must
  drop it before software can end standby. Software can ensure this by keeping STANDBY set for at least the
  regulator's discharge time.
* DMA masters should be idle before STANDBY is written. A master that presents a request while the DMA side is off
  stalls until standby ends, because the ports take nothing then. A master must not make the W data of a burst
  already taken wait for a read that it presents after STANDBY is written. That read waits for the end of standby,
  and the DMA side stays on until STANDBY is cleared.

Test
----

``test_mode`` comes from the chip's boundary-scan TAP, selected by its internal-scan instruction, and must be low
whenever the TAP is reset. It must stay static during a test. With ``test_mode`` high the block opens its clamps
and holds its resets released, so VDD_SW must be on for every scan test. ``scan_en`` selects shift, and the 16
chains run from ``scan_in[i]`` to ``scan_out[i]``, each in one power domain. Chains 15 to 2 hold the DMA side's
flops and chains 1 and 0 the always-on side's, about 2,240 flops each, as the budgets derive (Fennel-SCU budgets,
section Scan chains).

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into ``build/handoff``, one folder a level, and ``make
handoff-results`` adds the power intent and the results once sign-off has run. ``MANIFEST.csv`` names the run and
the commit that made the folder, and gives each file's kind, source, size and checksum. The views are not
committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``fennel_scu.gds``
     - both levels merged, with the macros
   * - abstract
     - ``fennel_scu.lef``
     - outline, pins, blockages on Metal1 to Metal5, supply taps on TopMetal2
   * - timing models
     - ``fennel_scu_slow.lib``, ``fennel_scu_typ.lib``, ``fennel_scu_fast.lib``
     - one per corner (1.08 V 125 C, 1.20 V 25 C, 1.32 V -40 C), written without the port drivers
   * - netlists
     - ``fennel_scu.v``, ``fennel_dma.v``
     - the routed netlists of both levels, the partition instantiated as ``u_dma``
   * - parasitics
     - ``fennel_scu_CORNER.spef``, ``fennel_dma_CORNER.spef``
     - one per level and corner, the partition's read under the path ``u_dma``
   * - constraints
     - ``fennel_scu_func.sdc``, ``fennel_scu_dma_off.sdc``, ``fennel_scu_shift.sdc``
     - one per mode, as the block was signed off
   * - power intent
     - ``fennel_scu.upf``, ``fennel_dma.upf``
     - the two supplies, the switched domain and its clamps, with the partition's own supplies
   * - results
     - ``results/isolation_report.csv``, ``results/clock_tree_cells.csv``, ``LEVEL/ir/NET.voltage.csv``
     - the clamp of every partition output, the always-on clock tree, and the static voltage at every cell's supply
       pin for each rail and level, from sign-off's IR runs

Modes and timing models
-----------------------

The block is signed off in three modes, each with its own constraints among the hand-off views.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case settings
     - What is timed
   * - ``func``
     - ``test_mode`` and ``scan_en`` at 0
     - everything, at ``clk_sys`` 6.6667 ns and ``hclk`` 20 ns
   * - ``dma_off``
     - as ``func``, every clamp's enable pin at its closed value, the partition's reset and ``dma_clock_enable`` at 0
     - the always-on side with the DMA side clamped, in reset and unclocked, as in standby
   * - ``shift``
     - ``test_mode`` and ``scan_en`` at 1
     - the chains at the 40 ns shift clock on ``clk_sys``

The chip should time the block through its Liberty models, one a corner, in the same modes. The models were written
from the routed block with the clock port's driver left out, on parasitics extracted as sign-off extracts them
(capacitance times 1.12 at slow and 0.88 at fast). They carry the block's pin timing only, not its inside, which
sign-off has checked. ``hresetn`` has setup and hold arcs to ``hclk`` alone, like the other AHB inputs. The SRAMs'
own models are the kit's Liberty views at the three corners, so figures inside the block that rest on them are as
good as those views. A flat timing run of both levels with these netlists and parasitics (``make flat-timing``)
meets every mode and corner in run r32; its least margin is +0.017 ns in ``func`` at the slow corner, on the
recovery check of ``u_snoop1/request_read_select[2]`` against the synchronized reset.

Known open items
----------------

The block is not signed off. The open items, with their figures, are listed in ``signoff/pending`` and in the
repository's README. Both levels pass sign-off, flat timing passes, and one of the project's own checks, the
planned utilization, misses. What bears on integration is the kit's density DRC rules, which have not been run,
since neither level has metal fill yet, and its extra rules, which have run only on bands round every macro edge
(none found a marker in run r32). Sign-off's DRC runs the kit's main deck over each whole level with the kit's
SRAMs as black boxes. The backs of each macro pair stand 2 um apart, since the kit's staging SRAMs, abutted,
break its NWell spacing rule (NW.b) at their seam.

Isolation and clock reports
---------------------------

Two reports show how the routed top keeps the always-on side apart from VDD_SW. They are built from the final
netlists and DEFs by ``make isolation-check`` and ``make always-on-clock-check``, each into its own folder under
``build/checks``, and a check fails where a row does.

.. list-table::
   :header-rows: 1

   * - Report
     - Files
     - Lists
   * - isolation
     - ``isolation/isolation_report.csv``, ``isolation/isolation_summary.txt``
     - every output of ``u_dma`` with its clamp cell (instance and master), clamp value, enable net, the power
       controller's register behind that enable, the cell's supply, and the UPF strategy that covers the output
   * - always-on clock
     - ``always_on_clock/clock_tree_cells.csv``, ``always_on_clock/always_on_clock_summary.txt``
     - every cell of the ``clk_sys`` tree that feeds a top register or a tag SRAM, the cells from the partition's
       clock gate to its clock pin, and the top registers and tag SRAMs, each with its place, its supply net and
       whether it lies over the partition

``make upf-check`` holds both UPF files to the same netlists and DEFs, and writes
``build/checks/upf/upf_report.txt``. The checks and their latest results are described with the block's other
checks (Own checks, sections Isolation, Always-on clock and Power intent).

Static IR drop
--------------

The block's own drop limit is 2% per rail at 1.25 times peak power, which is 1.6% at the sustained workload's power.
That share is split between the two levels (Fennel-SCU budgets, section Static IR drop), and it is measured from the
block's taps. The chip's drop from its pads to the taps comes on top. A chip budget for the drop from pads to cells
must therefore set aside 1.6% (19.2 mV) for the block on VDD_SW and VSS, and 0.8% on VDD, at workload power.

Sign-off takes power and the static drop over the workload's streaming window, from the bench figure
``workload_start_ns`` to ``workload_end_ns``, which is the peak: 204.88 mW in the partition and 258.79 mW in the
whole block (run r32). The partition's drop counts from its TopMetal1 pins, and the top's from its TopMetal2 taps,
so on VDD_SW and VSS the two add where the rails join.

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition
     - Top
     - Sum
     - Limit at workload power
   * - VDD
     - none
     - 4.71 mV (0.392%)
     - 0.392%
     - 1.6%
   * - VDD_SW
     - 1.16 mV (0.097%)
     - 8.71 mV (0.726%)
     - 0.823%
     - 1.6%
   * - VSS
     - 0.88 mV (0.074%)
     - 6.74 mV (0.562%)
     - 0.636%
     - 1.6%

Sign-off loads the partition at the top as one sink on its VDD_SW and VSS pins along the partition's centre row,
so the top's figures for those rails are those of the whole partition's current 600 um from the tap straps. The
cells draw it over the partition's whole height, and in the chip the drop is lower. In the same analysis, where
the column of a pin's TopMetal2 vias lies beside the pin's centre line, the pin is cut between the centre row and
the next strap north. The north VDD_SW taps therefore carry less than half of the south ones' current below, and
the drop reads 0.726% (run r32). A copy of r30's top whose TopMetal2 vias over the pins have one column, centred, reads 0.54%
in the same analysis. In run r29, whose pins the analysis kept whole, each VDD_SW tap carried 41 to 45 mA, and a
chip grid should plan for that split.

The current of each tap at that power, from run r31 and not derived again on r32's layouts, is below. The chip's grid must deliver it to each tap.

.. list-table::
   :header-rows: 1

   * - Rail
     - Taps (um, centre)
     - Current (mA)
   * - VDD
     - (171.1, 623.0), (513.4, 623.0), (171.1, 1823.0), (513.4, 1823.0), (1237.9, 2423.0), (2475.8, 2423.0)
     - 9.1, 10.4, 10.5, 11.9, 2.1, 0.7; 44.8 in all
   * - VDD_SW
     - (1429.2, 589.0), (1429.2, 1789.0), (2918.6, 589.0), (2918.6, 1789.0)
     - 59.8, 26.2, 59.1, 25.9; 171.1 in all
   * - VSS
     - beside the VDD and VDD_SW taps in the same order, 33 um above or below them
     - 19.9, 26.9, 15.4, 20.6, 4.0, 2.1, 35.7, 23.1, 43.6, 24.4; 216.0 in all

Each map below, from run r32, shows one rail's worst drop per bin, white at none and red at the rail's worst,
drawn by ``flow/ir_map.py`` from sign-off's node voltages. The top's VDD_SW has no map, since its only load node is
the partition.

.. image:: ir_fennel_dma_VDD_SW.png
.. image:: ir_fennel_dma_VSS.png
.. image:: ir_fennel_scu_VDD.png
.. image:: ir_fennel_scu_VSS.png

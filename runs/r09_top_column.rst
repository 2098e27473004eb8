r09 and r10: the power controller and the tag column
=====================================================

Both runs lay out the top of r08 again, with the same partition views.

r09: the power controller
-------------------------

In r08 the worst input path ran from ``dma2_wvalid``, at the east edge with 3.3 ns of input delay, to
``u_power/dma_clock_enable``, 3.6 mm away in the middle of the north band. scu_power reads the valid of every DMA
port, drives the clamps, most of them in the east strip, and the partition's clock gate and reset, so
``floorplan_scu.tcl`` now holds its cells and the partition's clock gate, 118 in all, in a region at the east end of the
north band. The worst input path went from -1.50 to -0.74 ns. The register paths of the tag pipeline, however, read
-1.90 ns in this run:

::

   register                      start                                    slack    logic   buffer  wire    distance  length
   u_snoop0/request_write_index  u_tag/stage_4_line[30]$_SDFFE_PP0P_/CLK  -1901.4  2503.0  3729.9  1491.6  112.50    3750.67

The end lies 112 um from the start, but the estimate runs its wires 3.75 mm. In r08 the parity logger had shown
the same, 4.1 mm of wire for 0.55 mm. The tag macros close Metal1 to Metal4, and the column stood between the
logic west of it and the 60 um channel east of it, so every wire between two of its channels went round a macro.

r10: the column against the west edge
-------------------------------------

We moved the column to the west edge of the core, so that all of the top's logic stands between it and the
partition, and the channels open east onto it. The core channels' pins now cross the column on Metal5 and through
the channels: 622 signals against 5,750 Metal5 tracks over the column's 2.4 mm, some of them taken by the
macros' straps, and the Metal3 tracks of the channels.

.. list-table::
   :header-rows: 1

   * - Group (ns)
     - r08
     - r09, region
     - r10, region and column
   * - inputs to registers
     - -1.50
     - -0.74
     - -0.53
   * - registers to outputs
     - -2.00
     - -1.46
     - -1.24
   * - register to register
     - -0.58
     - -1.90
     - -0.80
   * - worst path not from the clamp enable
     - -1.50
     - -1.90
     - -0.54
   * - total negative slack
     - -223
     - -59
     - -72

In r10 every path worse than -0.54 ns starts at ``u_power/clamp_on``: its tree reaches every clamp and, through
``u_tag/macro_enable``, the tag pipeline 5 mm away. In the functional mode the clamps are open, which the mode
table of the specification holds by case analysis. The next paths are ``u_tag/stage_4_line`` to the request queue
of ``u_snoop0`` (-0.54 ns, 2.2 ns of logic and 3.4 to 3.8 ns of buffers) and ``dma2_wvalid`` to
``u_power/dma_clock_enable`` (-0.53 ns). The placed utilization is 64.7%. Not run: clock tree, routing, hold.

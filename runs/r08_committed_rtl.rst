r08: the committed RTL
======================

The RTL of every unit was committed at d0a974d, with the staging read registers loaded every cycle and the wide
data registers behind per-slot clock gates. The partition's file list did not name ``clock_gate.sv`` yet, so we
synthesized it with that file added. The partition came to 170,556 cells and 27,144 flops, the top to 16,670 cells
and 4,761 flops. The plan gives a die of 3,713.76 x 2,475.90 um (9.19 mm2), a partition of 3,021.12 x 2,415.42 um
from x = 642.24 um and a west column 632.16 um wide. All stages of both levels ran in 81 s at 6 threads.

.. list-table::
   :header-rows: 1

   * - Group
     - Partition worst slack (ns)
     - Top worst slack (ns)
   * - register to register (``clk_sys``)
     - -1.98
     - -0.58
   * - inputs to registers
     - -1.45
     - -1.50
   * - registers to outputs
     - -1.07
     - -2.00
   * - inputs to outputs
     - -2.51
     -
   * - out of the macros
     - +0.60
     - +0.74
   * - total negative slack
     - -2,334
     - -223

The read paths now meet at both levels with all 776 read registers fixed at their pins. What misses comes from
the RTL and the constraints:

* Partition, -2.51 ns: ``rst_n`` reaches ``dma0_wready`` and the other readies with no register between. The
  input delay of 3.0 ns and the output delay of 4.1 ns add up to more than the period, so this path cannot be met
  by layout.
* Partition, -1.98 ns: ``u_order/shared_any`` to ``u_merge/used`` and ``u_merge/named``, and ``u_order/seek_entry``
  to ``u_order/reads_blocked``, take 3.3 to 4.4 ns of logic, before 2.1 ns of buffers and 1.3 to 2.2 ns of wire.
* Top, -2.00 ns: ``u_power/clamp_on`` reaches every clamp, 1.5 to 3.3 mm away, and through the east strip's
  clamps the memory and DMA outputs, with 3.4 to 4.0 ns in its buffer tree. In the functional mode the clamps are
  open, which the mode table of the specification holds by case analysis, but the functional constraints do not.
* Top, -1.50 ns: ``dma2_wvalid`` (3.3 ns input delay, east edge) to ``u_power/dma_clock_enable`` crosses 3.6 mm.
* Top, -0.58 ns: ``u_tag/read_word[11]`` to ``u_tag/parity_way`` takes 2.0 ns of logic and 3.9 ns of buffers over
  4.1 mm of estimated wire for 0.55 mm of distance. The tag macros block Metal1 to Metal4, so a wire between
  channels goes round the column's end or side, and only the per-way hit should leave its channel.

.. list-table:: Static drop, vectorless at activity 0.2, typical corner, clock gates left out
   :header-rows: 1

   * - Net
     - Partition (319 mW)
     - Top (85 mW, with the partition's 319 mW)
   * - VDD
     -
     - 3.6 mV
   * - VDD_SW
     - 1.8 mV
     - 7.7 mV
   * - VSS
     - 2.2 mV
     - 6.5 mV

``make floorplan-check`` passes 48 checks and fails two, which signoff/pending lists: the top's placed
utilization is 64.5% (repair of the paths above), and the 13 partition chains of 2,088 flops and the 3 top chains
of 1,587 are 31.6% apart, since the flop ratio of 5.70 lies in no window. Not run: clock tree, routing, hold and
sign-off's drop at workload power.

r11: the partition's clock, reset and idle pins
================================================

After r10 the power controller and the partition's clock gate stood at the east end of the north band, but the
partition's ``clk_sys`` pin lay 1.1 mm west of the clock gate, and ``rst_n`` and ``dma_idle`` about as far from the
power controller, since the partition's pins had been placed for its own wire length alone. ``floorplan_dma.tcl``
now puts these three pins in the east third of the partition's north edge. Both levels were laid out again from
that floorplan, on the netlists of r08.

.. list-table::
   :header-rows: 1

   * - Group (ns)
     - Top, r10
     - Top, r11
     - Partition, r08
     - Partition, r11
   * - register to register
     - -0.80
     - +0.08
     - -1.98
     - -1.87
   * - inputs to registers
     - -0.53
     - -0.46
     - -1.45
     - -1.48
   * - registers to outputs
     - -1.24
     - -0.10
     - -1.07
     - -1.14
   * - inputs to outputs
     -
     -
     - -2.51
     - -2.23
   * - total negative slack
     - -72
     - -1.1
     - -2,334
     - -2,397

At the top every register path now meets. The clamp enable's paths improved with the rest, from -1.24 to -0.10 ns,
and we have not isolated why: its tree and the power controller's cells stand elsewhere in the region than in r10.
What still misses at the top starts or ends in the partition:

::

   register           start        check         slack   setup   launch  logic  buffer  wire
   u_dma/dma0_rready  dma0_rready  setup         -464.9  3479.9  3300.0  0.0    135.5   4.4
   mem_wdata          u_power/clamp_on$_DFF_PN1_/CLK  output_delay  -102.1  3300.0  303.3  431.7  2250.8  283.0

The partition's view asks 3.48 ns of setup at ``dma0_rready``, which is its own input path at this placement; with
the top's 3.3 ns of input delay it cannot meet. In the partition the misses are the RTL's, as in r08:
``rst_n`` to the port readies (-2.23 ns, 3.0 ns of input delay and 4.1 ns of output delay on one combinational
path), ``u_order/g_entry[62].write_q`` to ``u_order/job_copy`` (-1.87 ns, 3.8 ns of logic) and
``u_order/shared_any`` to ``u_order/phase`` (-1.71 ns, 3.9 ns of logic). Both levels ran in 86 s at 6 threads.
Not run: clock tree, routing, hold.

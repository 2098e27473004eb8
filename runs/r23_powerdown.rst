r23: standby with the switched state unknown, on the RTL and on the r22 netlists
================================================================================

r23 runs the power-down testbench on the frozen RTL and, for the first time, on the routed netlists of both
levels from r22 (the hand-off netlists, the partition's inside the top's), with the kit's cell and SRAM models in
four states. The testbench now goes through five standby requests instead of one, among them a request withdrawn
while the DMA side quiesces and a second standby at once after an exit.

Commands, each on two simulator threads::

    bash checks/powerdown.sh
    bash checks/powerdown.sh --spoiled
    LAYOUT=build/handoff bash checks/powerdown.sh --netlist
    LAYOUT=build/handoff bash checks/powerdown.sh --netlist --spoiled
    bash checks/powerdown.sh --netlist

What changed
------------

Before r23 the check forced the partition's RTL registers unknown for one standby and compared the top's
registers and the block's outputs while clamped. It left out the partition's own outputs, the clock gates'
latches, the SRAMs' read registers, the partition outputs past their clamps and any netlist. Now:

* ``state_registers.py`` also reads netlists. It takes every kit flop and latch and every macro, the partition's
  as switched and the top's as always on, from the kit's own cell models, so the list follows the layout.
* While the supply is off, every output pin of ``u_dma`` is forced unknown too, and the SRAM models' read
  registers are written unknown with their arrays.
* The 964 clamp outputs are checked while clamped, besides the 86 block outputs.
* Each event that a core has taken within 10 cycles of a clamp edge is matched to its acknowledgement, in order,
  and must have exactly one.

A forced net inside a kit flop comes back with its old value on release, because the flop's primitive keeps its
state. Seen on a single flop without reset: forced unknown and released, it read 1 again. Each switched cell is
therefore upset through its timing-check notifier before the release, and then reads unknown, or 0 where its
reset is asserted (the partition is held in reset until after ``pwr_good``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (RTL, one standby)
     - RTL
     - Netlists
   * - switched state forced unknown
     - registers of ``u_dma``
     - 4,753 registers and latches, 61 arrays and read registers, 78 partition outputs
     - 31,045 flops and latches, 24 arrays and read registers, 78 partition outputs
   * - always-on state checked
     - 290
     - 331 registers and arrays
     - 5,282 flops, latches, tag arrays and read registers
   * - outputs checked
     - 86 block outputs
     - 86 block outputs, 964 clamp outputs
     - 86 block outputs, 964 clamp outputs
   * - clamp edges, cycles clamped
     - 2, 414
     - 8, 965
     - 8, 965
   * - clamped cycles with an unknown
     - 0
     - 0
     - 0
   * - events taken within 10 cycles of an edge
     - not counted
     - 68, each acknowledged once
     - 68, each acknowledged once
   * - events, memory reads and writes
     - 1,939, 292, 757
     - 2,382, 351, 823
     - 2,382, 351, 823
   * - verdict, time
     - pass
     - pass, 35 s
     - pass, 8 min (32 min beside layout runs)

The last command ran on the layout folder's netlists after this run's routed ECO stage, and passed with the same
figures in 8 min 50 s. Every netlist run takes each clamp edge, supply cut and register write in the same cycle as
the RTL run::

    powerdown: clamps closed at cycle 2293; 10 of 331 always-on registers and arrays not yet known: ...
    powerdown: STANDBY = 0 written at cycle 4721, 0 bursts taken and open
    powerdown: supply switched on at cycle 4736, after 1 cycles off
    powerdown: 8 clamp edges, supply cut 4 times for 1 to 319 cycles
    powerdown: 0 of 965 clamped cycles with an unknown always-on register or output (registers 0, block outputs 0, clamp outputs 0)
    POWERDOWN PASS: 63759 checks

Standby requests
----------------

.. list-table::
   :header-rows: 1

   * - Request
     - What the block did (RTL and netlists alike)
   * - entry and exit under traffic, 20 bursts open
     - clamps closed at 2293, supply off 319 cycles, clamps open at 2707
   * - second standby at once after the exit, 12 bursts open
     - a normal entry, clamps closed at 2809
   * - STANDBY = 0 and then 1 at once, from off
     - the exit completed and set POWER_DONE, the clamps stayed open 5 cycles with no burst taken, and the DMA
       side went off again
   * - STANDBY = 0 once the request had reached ``clk_sys``, with a write whose W data came 400 cycles late
     - withdrawn: no clamp edge, no supply cut, DMA_OFF low, no POWER_DONE, every port took bursts again, and the
       write was answered at 4327
   * - STANDBY = 0 at the clamp edge
     - the entry completed, ``pwr_sw_en`` was low for one cycle, and the exit followed (clamps open at 4816)

Spoiled runs
------------

Both fail while clamped in all three kinds of check, as they must:

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Clamped cycles with an unknown (registers, block outputs, clamp outputs)
   * - RTL
     - the idle clamp never closes
     - 844 of 965 (840, 453, 825)
   * - netlists
     - the clamps of ``cl_type`` and DMA port 2's ``rdata`` never close
     - 917 of 965 (684, 829, 917)

A first spoiled netlist with the idle clamp open, as on the RTL, failed at cycle 719 with unknown snoops, before
any standby. The idle flag is unknown until the partition is first clocked, and in the gates that unknown
spread where the RTL stayed known. A second with all 82 clamps of port 2 open upset port 2's master during reset. Neither
tested what the check is for, so the netlist spoils data fields only.

Not checked
-----------

* The cell models run without timing, so a glitch on a clamp enable, the partition's reset or its clock gate at a
  supply edge is not seen, nor is the order of the clamp and reset edges within a cycle.
* Traffic keeps one line per port at a time, because random traffic over shared lines still stalls the block.
* Registers that were unknown when the clamps closed are not compared for that closing: the event units'
  ``fill_line`` and ``writeback_line`` words never written since reset, the close store's last slot, and at the
  third closing the close store's ``head_update``, which takes the partition's ``cl_type`` while no close is
  queued and was unknown after a power-up only five cycles old.
* The regulator model drops ``pwr_good`` on the first cycle of a supply cut. A regulator that ignores a one-cycle
  cut, or drops ``pwr_good`` late, is not simulated.
* The spoiled netlist ran on the r22 netlists only, not on those of the routed ECO stage.

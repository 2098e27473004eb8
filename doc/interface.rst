Fennel-SCU interface
====================

Fennel-SCU sits between four DMA masters of the fabric, the system memory and the two cores of the MCU. Everything a
neighbour sees at the block's ports and registers is given here. The ports are listed in the RTL of ``fennel_scu``.
All timing is in ``clk_sys`` cycles unless a clock is named. A *line* is 32 aligned bytes, so ``addr[31:5]`` names it,
``addr[12:5]`` is its set and ``addr[31:13]`` its tag.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
     - Clock
     - Edge
   * - Clocks and resets
     - ``clk_sys``, ``rst_sys_n``, ``hclk``, ``hresetn``
     - own
     - north
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_sys``
     - north
   * - Interrupt
     - ``irq`` (active high, level)
     - ``hclk``
     - north
   * - Power control
     - ``pwr_sw_en`` (out), ``pwr_good`` (in, asynchronous)
     - ``clk_sys``
     - north
   * - Register slave (AHB-Lite)
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``,
       ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - ``hclk``
     - north
   * - Core N (N = 0, 1)
     - ``coreN_snp_*``, ``coreN_rsp_*``, ``coreN_evt_*``, ``coreN_evt_done_*``, ``coreN_ack_*``
     - ``clk_sys``
     - west
   * - DMA port N (N = 0 to 3), AXI4 slave, 64 bits, 4-bit IDs
     - ``dmaN_aw*``, ``dmaN_w*``, ``dmaN_b*``, ``dmaN_ar*``, ``dmaN_r*``
     - ``clk_sys``
     - east
   * - Memory master, AXI4, 128 bits, 7-bit IDs
     - ``mem_aw*``, ``mem_w*``, ``mem_b*``, ``mem_ar*``, ``mem_r*``
     - ``clk_sys``
     - east

AXI and AHB signals keep their AMBA meaning. The DMA ports carry ``awlock`` and ``arlock`` but not the cache,
protection, QoS, region and user signals, which the block would not use. The memory master drives no lock, cache or
protection signals. The integrator ties AxCACHE to 4'b0010 (normal, non-cacheable, non-bufferable), because a
write's closing snoop follows its B response and B must therefore come from the memory itself, and AxPROT to 3'b010
(data, non-secure, unprivileged).

DMA ports
---------

Each port is an AXI4 slave with 64-bit data and 4-bit IDs.

* Burst types FIXED, INCR and WRAP are accepted, with sizes of 1 to 8 bytes, every AXI4 length, and unaligned start
  addresses. A burst must not cross a 4 KB boundary, as AXI requires.
* The port splits every burst into *line operations*, one for each line that the burst touches (a FIXED burst gives
  one operation for each beat). Each line operation is ordered, looked up and served on its own.
* Write strobes are honoured byte by byte. Bytes that no beat of the burst writes keep their old value in memory and
  in the cores.
* B responses leave in AW order and R data in AR order, whatever the IDs. That is stricter than AXI requires. A burst's
  B response leaves once every line of it has reached memory and every core that held one of its lines has accepted
  the closing message.
* ``RRESP`` of a beat is SLVERR where memory answered its line with SLVERR or DECERR, and OKAY otherwise, also where a
  core supplied the line. ``BRESP`` is SLVERR where memory did so for any line of the burst, and OKAY otherwise.
* Exclusive access is not supported. A request with ``awlock`` or ``arlock`` set is served as a normal one and answered
  OKAY, which AXI allows, so an exclusive write never reports success (EXOKAY).
* While the port's logic is in reset, clearing the tags, or off, ``awready``, ``wready`` and ``arready`` are low and no
  response is given. The readies come from registers, so they fall at the first ``clk_sys`` edge that sees the
  reset or the standby request. The DMA masters are reset with the block by ``rst_sys_n``, so no transfer is lost. W data may arrive before its AW, as AXI allows; it is accepted once its line operations are in
  the ordering table.

A port splits a burst one line a cycle. It raises AWREADY or ARREADY in the cycle after it first samples the valid,
once it has split its previous burst on that channel. The next address on a channel is taken at the earliest n + 2
edges after the handshake of a burst of n lines, so single-line bursts presented back to back are taken every third
edge. A port also stops splitting, and keeps the ready of that channel low, while it holds as many line operations
as the limits below allow.

.. list-table:: Limits of each port, in single-line bursts
   :header-rows: 1

   * - Line operations that a port holds
     - At most
     - Ready held low
   * - writes waiting for W data
     - 4
     - AWREADY
   * - reads whose R beats are not all sent
     - 32, plus one for each line whose last beat is among the three R beats that the port holds (35 for one-beat
       reads)
     - ARREADY
   * - writes whose B response has not left
     - 66
     - AWREADY

Each figure counts the burst that has been taken and waits to be split. A longer burst is split only as far as the
limits allow, so a 64-line write burst is split four lines ahead of its W data.

The DMA side's clock is stopped while the side is idle, and an address that finds it stopped waits
one cycle more while the clock starts. The clock stops a few cycles after the last line has left the table, provided
no port valid and no memory response has been seen meanwhile. For example, an AR presented to an idle block, 12 or
more cycles after its last R beat and B response, is taken at the third rising edge that samples ARVALID high, while
an AR to another port's free channel that comes while a line is in flight is taken at the second.

Memory master
-------------

Each line operation that needs memory makes exactly one memory transaction, with the ordering entry's number as its
ID, so IDs in flight are unique and responses may come back in any order.

* A read is a two-beat INCR burst of 16-byte beats (``arlen`` 1, ``arsize`` 4) at the line's address.
* A write is a two-beat INCR burst at the line's address. ``wstrb`` is all ones where the block has the whole line (all
  32 DMA bytes written, or a core's dirty line merged under them), and otherwise marks only the DMA's bytes.
* The master keeps W in AW order, issues at most one AW and one AR per cycle, and holds ``bready`` and ``rready`` high.

A write whose snoops are answered and whose predecessors have retired starts its memory write once its last W beat
is in, when nothing else waits for the master. Counting the edge that takes the last W beat as edge 0,
``mem_awvalid`` is first sampled high at edge 6, or at edge 7 + n where later writes of the same line are in the
table. The ordering table then first passes the line's gate on (see the outcome for a read of a line with a write
still waiting for W data), and n counts the later writes up to and including the first one still waiting for W
data. Where none of them waits for W data, n is their number plus one, so one later write whose W data is in gives
edge 9.

Core channels
-------------

Each core has four channels. ``snp`` and ``evt`` have valid and ready, ``rsp``, ``evt_done`` and ``ack`` have only a
valid and are always taken.

Snoop requests, ``coreN_snp_*`` (block to core)
   ``snp_type`` is one of the messages below, ``snp_addr`` names the line. ``snp_data`` and ``snp_strb`` carry update
   bytes and are zero in other messages. ``snp_last`` marks a message's last beat. Every message is one beat except
   CLOSE_UPDATE, which is two: bytes 0 to 15 of the line, then bytes 16 to 31.

   .. list-table::
      :header-rows: 1

      * - Code
        - Message
        - Sent for
        - Core's answer
      * - 0
        - READ
        - a DMA read of a line that the core's duplicate tags show owned
        - DATA with the line if the core holds it dirty, else HIT or MISS. The core keeps its state.
      * - 1
        - HOLD
        - a DMA write of a line that the tags show in the core, where no data is needed (the line is not owned, or
          all 32 strobes of the line were written before the lookup)
        - HIT if the core holds the line, else MISS. From the answer on, the core may not store to the line until it
          is closed.
      * - 2
        - HOLD_DATA
        - as HOLD, where the tags show the line owned and not all 32 strobes of the line were written when its
          lookup was taken. So a write of all 32 bytes that waits in the table until its W beats are in, behind
          an earlier write of its line for example, is held with HOLD.
        - as HOLD, and DATA with the line where the core holds it dirty
      * - 3
        - CLOSE_INVALIDATE
        - the end of a held write in invalidate mode
        - none. The core drops the line, wherever it holds it, also in its write-back buffer.
      * - 4
        - CLOSE_UPDATE
        - the end of a held write in update mode
        - none. The core writes the bytes whose strobes are set into its copy and releases the hold.
      * - 5
        - RELEASE
        - the end of a held write that memory answered with an error
        - none. The hold ends and the line is unchanged.

   A closing message (CLOSE_INVALIDATE, CLOSE_UPDATE, RELEASE) is *accepted* when its last beat's handshake completes.
   Every HOLD and HOLD_DATA is followed by exactly one closing message for the same line, and every line held by a
   DMA write is closed before the next HOLD of that line is sent to the same core.

   The block keeps free the cycle in which a core that answers at the 16-cycle bound can take its next request. A
   closing message is never first presented in the fourth cycle after the handshake of the last READ, HOLD or
   HOLD_DATA on the channel, and a CLOSE_UPDATE never in the third, where its second beat would fall in the fourth.
   A beat that the core has kept waiting may still stand in that cycle.

Snoop responses, ``coreN_rsp_*`` (core to block)
   The core answers READ, HOLD and HOLD_DATA in the order it accepted them, each within 16 cycles (the first beat's
   valid no later than the 16th cycle after the request's handshake). ``rsp_resp`` is MISS (0), HIT (1) or DATA (2) on
   every beat of an answer. MISS and HIT are one beat with ``rsp_last`` set. DATA is four beats carrying line bytes 0
   to 7, 8 to 15, 16 to 23 and 24 to 31, the last with ``rsp_last``. Beats may have gaps between them. The block
   always takes a beat.

   The block passes on one answer a cycle, a collected DATA line ahead of single-beat answers. When both cores'
   single-beat answers come in the same cycle, the core whose single-beat answer was not the last one taken goes
   first, and after ``rst_sys_n`` core 0 goes first. Where two reads wait for nothing else, the read whose answer
   is taken first makes its memory read first.

Events, ``coreN_evt_*`` (core to block)
   ``evt_type`` is the event, ``evt_addr`` the line and ``evt_way`` the way of the core's cache that it concerns (0 to 3
   data, 4 and 5 instruction).

   .. list-table::
      :header-rows: 1

      * - Code
        - Event
        - Tag write
        - Waits for
      * - 0
        - FILL_SHARED
        - way gets the line, shared
        - DMA lines in flight on the line
      * - 1
        - FILL_OWNED
        - way gets the line, owned (data ways only)
        - DMA lines in flight on the line
      * - 2
        - UPGRADE
        - way goes from shared to owned
        - DMA lines in flight on the line
      * - 3
        - EVICT
        - way made invalid (clean line dropped)
        - nothing
      * - 4
        - WRITEBACK
        - way made invalid, write-back pending
        - DMA lines in flight on the line

   Each core's events are handled strictly in that core's order, and an event that waits holds back that core's
   later events. A fill stays pending from its acknowledgement to its fill-done event, and a write-back to its
   write-back-done event.

Completion events, ``coreN_evt_done_*`` (core to block)
   ``evt_done_type`` is FILL (0), sent once the core has installed the fill, or WRITEBACK (1), sent once the core has
   the write-back's B response. ``evt_done_addr`` names the line. A completion event is always taken at once and never
   waits behind other events.

Acknowledgements, ``coreN_ack_*`` (block to core)
   One acknowledgement for every event, in event order, once its tag write is done. ``ack_cancel`` is set on the
   acknowledgement of a WRITEBACK or UPGRADE for line X when a CLOSE_INVALIDATE for X was accepted by that core at any
   cycle from the event's first valid cycle to its acknowledgement. A cancelled event writes no tag and leaves nothing
   pending.

Rules the core keeps
~~~~~~~~~~~~~~~~~~~~

The block is correct only with cores that keep these rules. The testbench's core model checks the block against them.

#. A core has at most four fills and four write-backs acknowledged without their completion event.
#. It presents an event only for a way and line that match its cache at that time, and waits for the event's
   acknowledgement before it reads memory for a fill, stores to an upgraded line or writes a line back.
#. On a cancelled WRITEBACK it drops the write-back and sends no completion. On a cancelled UPGRADE it restarts with a
   FILL_OWNED. FILL and EVICT are never cancelled.
#. It answers every snoop as given above, including one for a line that it dropped (MISS) or that waits in its
   write-back buffer (answered from there). It never stores to a held line and never acknowledges what it has not
   done.
#. It presents a WRITEBACK in the cycle in which it takes the line out of its way, and an EVICT in the cycle it drops
   the line. If a CLOSE_INVALIDATE drops a buffered line before its WRITEBACK was presented, the core presents none.
   A CLOSE_UPDATE writes its bytes into the buffered line too, which the write-back then carries.
#. ``rst_sys_n`` resets the cores, the DMA masters and the memory with the block.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two line operations of one line, from one port or several
     - Served one at a time in the order they enter the ordering table. Ports enter it round robin, one operation a
       cycle; the order between ports in the same cycle is free.
   * - Read and write of one line from one port, same or different ID
     - AR and AW are independent channels, so their order is free unless the master waits for B before it issues AR.
       Within a channel, operations of one port enter the table in order.
   * - A read of a line that has a write still waiting for some of its W data, from any port
     - The read is served ahead of the oldest write of the line that still waits for W data, and after the older
       writes, whose W data is all in. It returns the line with their bytes and without those of the waiting
       write or any later one. So a copy engine that sends W data only after reading the same line cannot
       deadlock.
   * - A read followed by a write of one line
     - The read takes its data first, from memory or from a core. The write's snoop and memory write come only
       after the read's last memory beat, or once every core that the read snooped has answered and the last DATA
       beat is in, but may come before the port has returned the read's R beats. A read placed ahead of a write
       whose lookup was already taken (see a read of a line with a write still waiting for W data) is the
       exception for the snoop: that write may hold a core before the read has its line, and only its memory write
       waits.
   * - A write whose B response is due while a core still holds the line
     - B is sent only after the core has accepted the closing message, so a master that sees B can rely on every core
       seeing the new bytes.
   * - DMA operation and a core's FILL, UPGRADE or WRITEBACK on one line
     - Whichever reaches the tag pipeline's issue stage first goes first. A DMA operation reaches it when its lookup
       is taken, and an event when it heads its core's queue. Operations of the line that still wait in the table are
       then not looked up until the event has issued, so an operation whose AR or AW is taken from the second cycle
       after the event's handshake on, and after the acknowledgement of the core's previous event, sees the event's
       tag write. A read of a line that a core fills owned snoops that core, for example. A read placed ahead of a
       write that still waits for W data is never held back, though, because the write may already have been looked
       up and cannot finish before the read has its line. The event waits for the operations of its line whose lookup
       was taken before it, and is acknowledged at most 9 cycles after the last R beat of those reads and 4 cycles
       after the B response of those writes. Each other entry that retires first adds a cycle, and the other core's
       event at the issue stage up to two. A DMA lookup that meets a pending fill or write-back waits for that core's
       completion event. An operation retires after the core has accepted its closing message.
   * - Two lines in one set
     - Independent. Tag writes name their way, so an event on one line never changes another line's entry.
   * - A line that the tags show owned in both cores, or in two ways of one core
     - Hits are combined over all ways of each core, owned over shared. A read snoops every core with an owned hit and
       goes to memory only when none answers DATA. A write holds the line in every core with a hit.
   * - Tag entry with bad parity
     - Taken as an owned hit of that core, so the core is snooped and answers for itself. The error is logged in
       PARITY_INFO and raises IRQ_STATUS.PARITY.
   * - Register access during a ``clk_sys`` reset
     - Completes normally on ``hclk``. Settings are kept and sent to ``clk_sys`` again after its reset. Status reads
       show STATUS.READY low.

Registers
---------

The registers sit on ``hclk`` behind the AHB-Lite slave, at word offsets in a 4 KB window. Every access completes in
one cycle with OKAY (``ahb_hreadyout`` stays high). Writes of one or two bytes change only the bytes they cover.
Unlisted offsets read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4653_0001
     - fixed identification
   * - 0x04
     - CTRL
     - RW
     - 0
     - [3:0] UPDATE_MODE, one bit per DMA port: 1 update mode, 0 invalidate mode
   * - 0x08
     - POWER
     - RW
     - 0
     - [0] STANDBY: 1 asks for the DMA side to be switched off, 0 for it to be on
   * - 0x0C
     - STATUS
     - RO
     - 0
     - [0] READY (out of reset, tags cleared), [1] DMA_OFF, [2] DMA_IDLE, [3] PWR_GOOD, [4] SYNC_BUSY (a setting is
       on its way to ``clk_sys``)
   * - 0x10
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] PARITY, [1] MEM_ERROR (a memory error response), [2] POWER_DONE (a standby entry or exit finished)
   * - 0x14
     - IRQ_ENABLE
     - RW
     - 0
     - same bits; ``irq`` is high while any enabled status bit is set
   * - 0x18
     - PARITY_INFO
     - RO
     - 0
     - [7:0] set, [11:8] way (0 to 5 core 0, 6 to 11 core 1), [31] VALID. Holds the first error since PARITY was
       cleared.

Every write of CTRL or POWER that covers byte 0 is sent, changed or not, and SYNC_BUSY is high until it has arrived.
A setting takes effect in ``clk_sys`` within 8 ``clk_sys`` cycles plus 3 ``hclk`` cycles of the write. UPDATE_MODE is
sampled for each line operation when it enters the ordering table. Status seen on ``hclk`` is at most 3 ``hclk``
cycles old.

Resets
------

Both resets are asserted asynchronously, and either of them restarts the register link, the handshakes that carry
settings and events between ``hclk`` and ``clk_sys``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Release
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_sys_n``
     - through a two-flop synchronizer
     - 10 ``clk_sys`` cycles and 3 ``hclk`` cycles
     - every ``clk_sys`` register, the ordering table, the partition, the pending fills and write-backs. The tags are
       then cleared, 256 cycles, with every port and core channel closed.
     - registers on ``hclk``; their settings are sent again when the reset ends
   * - ``hresetn``
     - in step with ``hclk``, meeting the timing of the AHB inputs. It goes straight to the register flops, so an
       access in the first ``hclk`` cycle after the release is served. The register link takes it through a
       two-flop synchronizer on each clock, ``clk_sys`` included.
     - 4 ``hclk`` cycles
     - registers (back to reset values, so a standby request is withdrawn), ``irq``
     - ``clk_sys`` state other than the register link. Traffic goes on, and lines that enter the table after the new
       settings arrive use them.
   * - partition reset
     - synchronously, on ``clk_sys``
     - 16 ``clk_sys`` cycles, applied by the block itself
     - the DMA side, in standby only
     - everything on VDD

Events raised in ``clk_sys`` (PARITY, MEM_ERROR, POWER_DONE) while ``hresetn`` is low or in the two ``clk_sys``
cycles after its release, and events still on their way to ``hclk`` when either reset falls, are lost.

``rst_sys_n`` must last long enough for both clock domains to see it, because the register side drops any setting
transfer in progress and starts it again. While ``rst_sys_n`` is low or the tags are being cleared, ``coreN_evt_ready``
is low and no snoop or acknowledgement is sent. The first event or DMA request can be taken in the cycle after
STATUS.READY would rise.

Standby
-------

Writing POWER.STANDBY = 1 switches the DMA side off.

#. The DMA ports stop taking AW and AR. Bursts already taken complete, including their W, B and R beats. An AW or
   AR that a master presents from then on waits, and does not keep the DMA side from going off. A master must not
   make the W data of a burst already taken wait for a read that it presents after STANDBY is written. That read
   waits for the end of standby, and the DMA side stays on until STANDBY is cleared.
#. Once the DMA side is idle the outputs of the DMA side are clamped (every DMA port and memory output low), the
   partition is held in reset, its clock is stopped and ``pwr_sw_en`` falls. STATUS.DMA_OFF rises and
   IRQ_STATUS.POWER_DONE is set.

Writing POWER.STANDBY = 0 switches it on again.

#. ``pwr_sw_en`` rises. The block waits for ``pwr_good`` (synchronized), then 16 more cycles.
#. The partition's clock runs for 16 cycles with its reset held, the reset is released, and four cycles later the
   clamps open. STATUS.DMA_OFF falls, IRQ_STATUS.POWER_DONE is set and the ports take requests again.

Core events are served throughout, because the tags, event units and snoop channels stay on VDD. While the DMA side
is off no DMA line is in flight, so no event waits for one.

STATUS.DMA_OFF stays low while the DMA side quiesces, and a write of STANDBY has reached ``clk_sys`` once STATUS
shows SYNC_BUSY low. The power-up after ``rst_sys_n`` sets no POWER_DONE, and two completions that software has
not cleared in between show as one.

Once the clamps have closed, an entry runs to its end, and an exit always does. A change of STANDBY on the way has
this outcome:

.. list-table::
   :header-rows: 1

   * - STANDBY changes
     - Outcome
   * - to 0 while the DMA side quiesces, before it is idle
     - The request is withdrawn. The ports take AW and AR again, and the bursts in flight complete as usual. The
       clamps, the partition's reset and ``pwr_sw_en`` do not move, STATUS.DMA_OFF stays low and POWER_DONE is not
       set.
   * - to 0 after the clamps have closed
     - The entry completes, with STATUS.DMA_OFF and POWER_DONE, and the exit follows at once. ``pwr_sw_en`` can
       then be low for a single cycle. When ``pwr_good`` is still high at the rise, the block counts its 16 cycles
       from there, so a regulator that starts to discharge VDD_SW on so short a low must drop ``pwr_good`` within 14
       cycles of the fall of ``pwr_sw_en``.
   * - to 1 during an exit
     - The exit completes and sets POWER_DONE, but the ports take no request, and the entry follows at once. The
       clamps open for at least five cycles and close again.
   * - to 1 as soon as an exit has completed
     - A normal entry. Bursts that the ports took since the exit complete first.

Test mode
---------

``test_mode`` comes from the chip's boundary-scan TAP. With it high, every flop is clocked from ``clk_sys`` (the
register flops through a clock multiplexer), clock gates are forced on, the synchronized resets are held released
and the clamps are open. ``scan_en`` selects shift. There are 16 chains from ``scan_in[i]`` to ``scan_out[i]``, each in
one power domain, with lengths within 5% of each other. Chains 15 to 2 run through the DMA side and chains 1 and 0
through the always-on side.

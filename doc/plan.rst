Urmia-CSE plan
==============

Urmia-CSE is the command-stream engine of one compute quadrant. It fetches 32-byte
descriptors for 64 hardware queues from host rings over a read-only AXI4 port on the
north edge, puts them back in ring order, keeps up to 32 of each queue in a banked
prefetch buffer, and issues them as 256-bit commands on ``NUM_LANES`` command ports on
the south edge. The dispatcher reports progress at idempotent boundaries on four
progress ports. On a translation fault the engine freezes the queue, sends a page
request east, and reissues the queue's unfinished commands from their saved counters
when the page response arrives. The chip holds four copies, one per quadrant.

The block is one flat level, ``urmia_cse``, in ASAP7. What is seen at its ports and
registers is specified in the interface note, and the split into units in the
microarchitecture note. This note gives the targets, the sizes and budgets derived
from them, the clocking and the floorplan.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock ``clk``
     - 900 ps at SS, 0.63 V, 100 C, with 5% OCV; hold also at FF
   * - Uncertainty
     - 27 ps setup, 8 ps hold
   * - APB clock ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - Modes
     - ``func``, and ``shift`` with both clocks at 10 ns and 16 chains
   * - Size
     - about 80,000 cells and 32 SRAM macros as placed
   * - SLVT share
     - at most 35% of cells
   * - Outline
     - 2:3 rectangle (width to height), 58% starting utilisation
   * - Layers
     - signals on M1 to M7, quadrant power on M8 and M9
   * - Static IR drop
     - at most 3% of the supply on each rail
   * - Throughput
     - 2.0 descriptors per cycle at ``NUM_LANES`` = 2
   * - Latency
     - at most 6 cycles from an R beat to its bank write, and 9 from a prefetch
       buffer read to ``cmd_valid``
   * - Restart select
     - one cycle, register to register

Port budgets
------------

Each budget is the external delay of the link partner, counted from the mean clock
arrival at the block's registers. The block keeps the rest of the 900 ps period for
its own path from the port to the first register, or from the last register to the
port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - External delay
     - Left inside, less 27 ps uncertainty
   * - North
     - ``axi_*``
     - 330 ps
     - 543 ps
   * - East
     - ``page_req_*``, ``page_rsp_*``
     - 495 ps
     - 378 ps
   * - South
     - ``cmd_*``, ``prog_*``
     - 450 ps
     - 423 ps
   * - West
     - ``apb_*``
     - 4 ns of ``pclk``
     - 5.97 ns
   * - West
     - ``scan_*``
     - 4 ns in ``shift``
     - 5.97 ns

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loads 5 fF. Because the east and
south budgets leave under 430 ps, every output on those edges comes straight from a
port register placed near its pin, and every input goes straight into one.

Clocks and resets
-----------------

``clk`` enters on the west edge. A buffered trunk takes it to the lower spine, where
the tree starts. The SRAM clock pins hang on the register tree, not on a separate
macro tree, so a macro and the registers that feed it see nearly the same arrival and
the 50 ps macro hold time is met with few buffers. Clock gates (``cse_clock_gate``)
sit on the R port register, the side stations and the lane pipelines, with their test
enable on ``scan_en``.

Both resets are synchronised on both edges, in two stages, to their own clocks, and
every flop uses a synchronous reset, because no ASAP7 scan flop has an asynchronous
one. Synchronising the assertion too costs two cycles of reset latency and removes the
case in which an asynchronous assertion near a clock edge splits a register's bits.

The APB side reaches the core through a toggle handshake with held data and through a
doorbell FIFO with Gray-coded pointers. Their state is cleared only in a joint reset,
which one place decides and latches, and both domains stay in reset until each has
acknowledged through synchronisers that its side is clear. In functional mode every
crossing is bounded by ``set_max_delay`` of one ``clk`` period with the hold check
removed, because the two clocks are asynchronous.

Scan
----

Every flop but the synchronisers' first stages is a scan flop. The 16 chains are
stitched by location after the first global placement, so each chain stays within one
region. The ``pclk`` flops form chain 15 alone, so no chain mixes clocks. ``test_mode``
bypasses the reset synchronisers in shift.

In test both clocks come from the tester, at 10 ns, and ``pclk`` rises half a period
after ``clk``, in shift and in capture. The scan flops check their ``D`` input whatever
``scan_en`` selects, so the 117 paths between the two clocks must meet setup and hold
in shift as well. With both clocks in phase, the ``clk`` tree reaches these flops a few
hundred picoseconds after the ``pclk`` tree reaches their drivers, and 77 paths from
``pclk`` to ``clk`` missed hold by up to 260 ps at SS. The half-period offset gives
every one of them more than 4.3 ns of setup and hold without a change to the layout,
so the shift constraints time the two clocks together and keep none of the functional
crossing exceptions, whose reason holds only for asynchronous clocks. The counts are in
the run record of the shift-mode crossing fix.

Latency
-------

Latency without contention, counted in ``clk`` edges.

.. list-table::
   :header-rows: 1

   * - Path
     - Stages
     - Edges
     - Bound
   * - R beat to bank write
     - port register, ROB write, ROB read, side station, bank-row station, SRAM
       write
     - 5
     - 6
   * - Prefetch-buffer read to ``cmd_valid``
     - SRAM read, bank read register, lane queue, decode, multiply, multiply and
       add, port register (the command register holds a command only while the
       port stalls)
     - 7
     - 9

The stations on the two long paths are where the latency bounds allow them. The
drain crosses about 250 um from the reorder buffer in the north band to the lowest
prefetch row, which the side station and the bank-row station cover in two hops of
about 125 um. The command port register sits at the south pins, one hop from the
lane's command register in the lower spine.

Throughput
----------

At two lanes every lane must issue one command in every cycle. The conditions under
which it holds are given in the interface note (section Performance). They follow
from these holding times:

* A prefetch slot is held from the read request to DONE: 110 cycles of memory
  latency, 15 from the R beat to the command port and up to 18 for the dispatcher,
  about 143 cycles. A queue's 32 slots then carry 0.22 descriptors per
  cycle, so two per cycle needs nine busy queues. We state six per lane, which leaves
  a third of margin.
* An in-flight slot is held from the lane's pick stage to DONE, about 30 cycles, so
  64 slots carry 2.1 per cycle.
* A queue has at most 8 commands in flight, so one queue alone is limited to about
  0.22 per cycle by its prefetch slots at the full latencies.
* A reorder entry is held from the AR until its beat leaves the reorder buffer in
  request order: the first-beat latency, and about 7 cycles for the R register, the
  entry's write, the in-order drain and the free count's update. A burst waits for
  four free entries. With first beats of up to L cycles, one beat a cycle therefore
  needs about L + 10 entries, and 128 entries cover L up to about 118. We state 110
  cycles. With first beats spread from 60 to 120 cycles the lanes lost cycles at two
  seeds of three, and with first beats spread from 60 to 110 at none (run record of
  the lane share).
* Each beat carries two descriptors, so memory sustains exactly two per cycle, and
  half-used beats (odd doorbells) cost throughput. Doorbells of at least 45
  descriptors make them rare.
* Each lane reads up to two descriptors a cycle into an 8-entry lane queue. Four
  entries cover the read round trip, and four more absorb reads refused because the
  drain write, which has priority, or the other lane holds the bank.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Organisation
     - Power for IR
   * - Prefetch buffer
     - ``fakeram_256x128``
     - 16
     - 8 banks of 256 x 256
     - 3.0 mW each
   * - Reorder buffer
     - ``fakeregfile_128x64``
     - 8
     - 128 x 512, one R beat an entry
     - 1.5 mW each
   * - Counter store
     - ``fakeregfile_128x64``
     - 4
     - 512 x 64, bank ``q mod 4``
     - 1.5 mW each
   * - Queue state
     - ``fakeregfile_64x64``
     - 2
     - 64 x 128, ring base and PASID
     - 0.8 mW each
   * - Page-request table
     - ``fakeregfile_64x64``
     - 2
     - 64 x 128, one request per queue
     - 0.8 mW each

The macros take 69.2 mW in all. They have only a typical Liberty view, so they are
timed with a 10% derate, and each input has 50 ps of hold at every corner.

Outline
-------

The macros cover 26,780 um\ :sup:`2` (16 of 16.72 x 84 um, 12 of 8.36 x 33.6 um and 4
of 8.36 x 28 um). The first estimate of the standard cells was 13,000 um\ :sup:`2`.
At 58% utilisation the core is (13,000 + 26,780) / 0.58 = 68,600 um\ :sup:`2`, which
as a 2:3 rectangle is about 214 x 321 um. The outline is fixed from the synthesised
area at the first placement, and the floorplan note gives its figures.

RTL freeze
----------

The RTL is frozen at commit f3d0161, the first that reached GDS. At that point
synthesis gives 118,645 cells of 16,417 um\ :sup:`2`, so at 58% the core is
(16,417 + 26,779) / 0.58 = 74,476 um\ :sup:`2`. As a 2:3 rectangle on the row and
site grid it is 224.21 x 336.15 um, and the die is 228.54 x 340.65 um
(77,852 um\ :sup:`2`). These figures join the targets as the frozen outline. After
the freeze an RTL change needs a reason from a report, a review or a failing test,
and the commit that makes it states the reason.

Power and IR drop
-----------------

The grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps for the
quadrant's power, and no M7 straps, so M7 stays free for buses. M6 and M8 both run
east to west in this kit, so a stack from M6 to M8 would lay an M7 bar along every
strap. The stacks to M8 therefore start on the M5 straps, where they cross an M8
strap of the same net, and pass M6 and M7 as small pads. We take the quadrant's bumps as 16 um pads, 50 um apart for each rail, and feed
each rail at points on the M9 straps under each pad. The block is flat, so the whole
3% is its own, and we plan for 2.5% to keep a margin. At the typical corner's 0.7 V
that is 17.5 mV.

Sizing parameter
----------------

``NUM_LANES`` is planned at 2 and accepted from 1 to 3. Each lane holds two 32 x 32
multipliers and two 64-bit adders, an 8-entry lane queue and its pipeline, about
22,000 cells in all. We chose it from trial placements at 2 and 3 with the SRAM hold
buffers counted (about five for each of the 4,504 macro inputs).

.. list-table::
   :header-rows: 1

   * - Lanes
     - Synthesised cells
     - Placed cells
     - With hold buffers
   * - 1
     - 106,132
     - not placed
     -
   * - 2
     - 127,060
     - 151,707
     - about 174,200
   * - 3
     - 147,816
     - 178,499
     - about 201,000

Every count lies far above the 80,000 that the requirements estimate, and even one
lane is above it. The 80,000 assumed about 13,000 um\ :sup:`2` of cells, and the
synthesised RTL holds 18,200 um\ :sup:`2`. Most of the difference is in registers:
27,000 flops, each with an inverter behind it because the scan flops of the kit have
an inverted output only, and every enabled register with a hold multiplexer because
the kit has no flop with an enable. One lane cannot meet the throughput target (one
command per lane per cycle caps it at 1.0 descriptors per cycle), so we keep the
planned two lanes, and three lanes only add cells. The run records place-lanes2 and
place-lanes3 give the figures.

Urmia-CSE test plan
===================

The top-level testbench checks ``urmia_cse`` at its ports against the
interface specification (``doc/interface.rst``). It was written from the
specification alone, without the RTL, and it runs unchanged on the RTL and on
netlists, in the two-state simulator that sign-off uses and in the four-state
simulator (``tools/README.rst`` names both).

Bench structure
---------------

The engine is instantiated once as ``dut`` with ``NUM_LANES`` at its default.
Around it the bench places one model per link partner and a reference model
that every transfer passes through.

.. list-table::
   :header-rows: 1

   * - Part
     - File
     - Role
   * - Memory model
     - ``tb/memory_model.svh``
     - AXI4 read subordinate, one beat per cycle, latency and ``axi_arready``
       back-pressure set per run, optional interleaving of IDs and SLVERR beats
   * - Dispatcher model
     - ``tb/dispatcher_model.svh``
     - Takes commands, executes them element by element against the page
       table, and reports PROGRESS, DONE and FAULT in ring order per queue
   * - Translation model
     - ``tb/translation_model.svh``
     - Answers page requests after a latency, in any order, maps the page or
       fails it
   * - APB master
     - ``tb/apb_master.svh``
     - APB3 accesses at 100 MHz, back to back where the runs allow
   * - Reference model
     - ``tb/cse_reference.svh``
     - Predicts every command, read burst, page request and register value
   * - Port rules
     - ``tb/port_checks.sv``
     - Concurrent assertions on every handshake, on reset behaviour and on
       unknown values
   * - Runs
     - ``tb/cse_test.svh``
     - Software side: ring set-up, doorbells, resets and the run sequences

Host memory holds each descriptor at its ring address. Software writes a
descriptor there before it rings the doorbell, and the reference model keeps
its copy under the descriptor's ring index. A place that software never wrote
reads as a pattern of its own address, so an unposted or stale half of a beat
never looks like a posted descriptor.

Two descriptor flag bits steer the dispatcher model: bit 0 asks for a PROGRESS
report halfway, and bit 1 makes the command slow (400 cycles unless a run
changes it). The engine only carries flags through, so these bits change
nothing but the model's timing. A fault is made by unmapping the page of one
element of a command, and a failed response by marking that page as failing.

Checks in every run
-------------------

The reference model tracks the in-flight slots as seen at the ports, the
posted, completed and next indices of each queue, its epoch and its fault
state. It fails the run on any of the following.

* A command whose queue, port, epoch, tag, opcode, flags, strides, resume
  addresses or remaining count differ from the prediction. A reissued command
  must carry its old tag and the progress given by its last report, or 0 when
  it has none.
* A command beyond the posted index, past a descriptor lost to an R error, of
  a queue that failed its page response, or a ninth command of a queue in
  flight.
* A new command of a queue offered after its page request, or an old-epoch
  command offered after its page response.
* An AR that leaves its ring, crosses the ring end, does not continue the
  queue's previous burst, reads an unposted beat, reads more than 32
  descriptors past the completion index, carries the wrong PASID, or reuses a
  reorder entry that is still outstanding.
* A page request without a FAULT waiting, or with another page, access or
  PASID.
* A register read that differs from the prediction, a refusal that the
  specification does not allow, or an access taken that it refuses.
* A queue reported idle while the bench still sees a command or a beat of it
  outstanding, and any read or command of such a queue afterwards.
* An APB access without ``apb_pready`` for 500 ``pclk`` cycles, and a run
  that outlasts its watchdog (200 us of simulated time by default).

The port rules assert that ``axi_arvalid``, ``page_req_valid`` and each
``cmd_valid`` stay high with stable data until taken, that every AR is an
INCR burst of one to four 64-byte beats within one 4 KB page, that no core
port offers or accepts while the core is surely in reset and that
``apb_pready`` is 0 while the APB domain is, that ``axi_rready`` is 1 while
the core is surely out of reset, and that no control output is unknown once
reset has acted. The bench's view of a reset comes from its own three-stage
sampling of each reset, and a domain counts as surely in reset only while both
readings of "the second edge" agree.

Run list
--------

Sign-off runs each line below once, with ``+period_ns=0.9`` added. ``clk``
toggles at ``period_ns`` and ``pclk`` at 10 ns from an odd picosecond, so the
two clocks never share an edge.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Drives
     - Checks beyond the common ones
     - Covers
   * - ``+test=workload``
     - 64 queues with rings of 256, prefilled with 128 descriptors each, then
       doorbells of 40 to 52 descriptors (always even, 46 on average) posted
       back to back over APB. Memory returns one beat per cycle with a
       first-beat latency of 92 to 104 cycles. The dispatcher takes a command
       every cycle and reports DONE 18 cycles later, a quarter of the
       commands with a PROGRESS report first.
     - Prints the figures below over a window of 6,000 cycles after 1,500
       cycles of warm-up, then drains and checks free slots, idle queues and
       two completion indices
     - Performance, R2, R3, activity for power
   * - ``+test=lockstep``
     - 12 queues from index 0 with equal rings and equal doorbells, so that
       all queues stand at the same ring index and meet in the same
       prefetch bank, under the same conditions as the workload
     - Prints ``lockstep_descriptors_per_cycle``
     - R1
   * - ``+test=single_queue``
     - Queue 5 alone with a ring of 1,024, first-beat latency 120 cycles,
       DONE 18 cycles after acceptance
     - Prints ``single_queue_descriptors_per_cycle``, to compare with the
       specification's 0.21
     - Performance, R3
   * - ``+test=faults``
     - Nine scenarios in turn. A fault among the first commands after reset,
       with the older command unreported. One page. One command over three
       unmapped pages (two source, one destination). Eight queues faulting
       together, with responses out of order. Eight queues whose first
       command fails its page response, then disable, enable and 16 new
       descriptors each. A fault with two commands in flight after ten. A
       FAULT while the port register holds a command of the queue with
       ``cmd_ready`` low. A queue disabled while its page request is out. An
       R error while a page request is out.
     - Fault counts per scenario, resume addresses of every reissue, error
       codes 3 and 1, idle status, 16 DONEs and 64 free slots after the
       failed responses, the stalled command held until taken
     - Faults and restart, R6, R7, R8
   * - ``+test=half_beat``
     - Ring of 64 with 33 posted. Command 1 is slow and faults only after the
       beat of indices 32 and 33 has landed, then 31 more are posted
     - The reissue of descriptor 1 is unchanged (the unposted half 33 shares
       its prefetch slot), the beat landed before the fault, all 64 complete
     - AXI read port (unrequested halves)
   * - ``+test=resets``
     - Core resets of 2, 8 and 40 cycles in mid-traffic, the first with APB
       reads going on, the second with APB quiet after an enable and the
       third with doorbells and writes going on. Ten APB resets stepped by
       1 ns across a ``pclk`` period during doorbells. Two overlapping resets
       with ``rst_n`` falling 3 and 12 ns before ``presetn`` rises.
     - Every completed doorbell carried out once (completion indices), a
       queue enabled just before a core reset reads disabled after it, no
       command offered in the first cycle after the 8-cycle reset with
       ``cmd_ready`` held low, a report, a page response and an APB write
       attempted in the first cycle after a reset, ``axi_rready`` back within
       8 ``pclk`` cycles of the later release, clean registers after each
       core reset
     - Clocks and resets, R9, R11
   * - ``+test=reenable``
     - Four queues disabled with slow reads (300 to 400 cycles) outstanding,
       an enable refused while they are busy, then new rings. A queue whose
       read fails, re-enabled with a new ring.
     - Every new command matches the new ring, completion indices, 64 free
       slots
     - Enable and disable, R10
   * - ``+test=rings``
     - RING_CFG with log2 sizes 0, 1, 2, 17, 18 and 31, and ring registers
       written while enabled. Rings of 256 (base on a 4 KB boundary and 0xA40
       past one) wrapped up to 2.7 times with odd doorbells, and rings of 8
       and of 65,536.
     - Refusals and unchanged registers, every command once and in order,
       every AR inside its ring and its 4 KB page
     - Ring configuration, R4, R5
   * - ``+test=errors``
     - Unlisted and reserved addresses, DOORBELL reads, a zero doorbell, a
       repeated enable, a doorbell to a disabled queue, an overflowing
       doorbell followed by a DONE out of order, a DONE out of order alone,
       reports for a free slot and on the wrong port, a page response without
       a request and a report of kind 0
     - PSLVERR and read values, a doorbell into an empty FIFO completing in
       two ``pclk`` cycles, error codes 4 (kept over a later code 2) and 2,
       each PROTOCOL_ERROR bit and its write-one-to-clear
     - Registers, Doorbells, Errors, Progress ports
   * - ``+test=random +seed=1`` to ``+seed=3``
     - 20 random queues with random ring sizes, doorbells of 0 to 40
       including odd ones, random back-pressure on every ready and on report
       pacing, memory latency of 1 to 250 cycles with interleaved IDs and
       idle R cycles, random faults (one in twelve descriptors, 15% of them
       failing), R errors, overflows, disables and status reads, each queue
       recovered and given a new ring when it stops
     - The common checks, then idle status of every queue and 64 free slots
     - All of the above under stress

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``descriptors_per_cycle``
     - workload
     - Commands taken on all ports per ``clk`` cycle over the window, the
       sign-off goal (at least 2.0)
   * - ``pclk_cycles_per_doorbell``
     - workload
     - ``pclk`` cycles per completed doorbell over the window, 2.0 when every
       doorbell posts at once
   * - ``first_beat_latency_worst``
     - workload
     - The longest wait for a first beat in the window. It exceeds the base
       latency only where the engine asks for beats faster than one a cycle.
   * - ``window_start_ns``, ``window_end_ns``
     - workload
     - The measured window, for the power check's activity window
   * - ``lockstep_descriptors_per_cycle``
     - lockstep
     - As ``descriptors_per_cycle``, with the queues in lockstep
   * - ``single_queue_descriptors_per_cycle``
     - single_queue
     - As ``descriptors_per_cycle``, for one queue
   * - ``cycles``
     - every run
     - ``clk`` cycles simulated

The bench does not fail a run on a figure. The throughput goal is judged by
sign-off, and the other figures are compared with the specification in the
run records, so that a throughput shortfall never hides a functional result.

Readings and limits
-------------------

Where the specification leaves a point open, the bench takes the reading
below.

* The lockstep run uses twelve queues, the smallest set inside the
  specification's condition of six busy queues per lane. With eight, the
  specification's own estimate (0.21 per queue) allows only about 1.7
  descriptors per cycle, so the figure could not show a bank-conflict loss.
* A core reset alone is seen by the APB side within 8 ``pclk`` cycles of the
  release of ``rst_n``. An access that starts later and is refused as if the
  core were in reset fails the run.
* The freeze after a FAULT is judged at the page request: no new command of
  the queue may be offered once it has gone out. Commands offered between the
  FAULT and the page request are accepted and dropped by the dispatcher model.
* The enabled bit of QUEUE_STATUS is not judged while a queue is in error,
  and QUEUE_INDEX is not judged after a DONE out of order.
* Writes to read-only registers are not driven.
* PASID and ring base read back as unknown until written, so reads of them
  are judged only once written.

These are not exercised: ring indices wrapping at 2\ :sup:`17`, an R error
for a queue already disabled, and the scan ports, which stay at 0.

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

Timing of the bench
~~~~~~~~~~~~~~~~~~~

No part of the bench reads a port or drives an input at a rising edge, so
that no result depends on the order in which a simulator runs the processes
of one time step. Every port of the engine is sampled at the falling edge of
its clock, and the models, monitors and port rules read only those copies.
Each cycle runs as follows.

.. list-table::
   :header-rows: 1

   * - Time after the rising edge
     - What acts
   * - 1/8 of the ``clk`` period
     - The runs: their waits end and they give directions to the models
   * - 1/4 of the ``clk`` period
     - Monitors and reference model on the sampled ports, then the memory,
       dispatcher and translation models, which drive their outputs at once
   * - 1/2 of the ``clk`` period
     - Sampling of every core port and of the bench's reset view
   * - 1/4 of the ``pclk`` period
     - The APB master reads ``apb_pready`` as sampled and drives the next phase
   * - 1/2 of the ``pclk`` period
     - Sampling of ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``

A run therefore sees a transfer one cycle after the edge that took it, and a
direction it gives to a model shows at the ports from the next edge on. The
edges of ``rst_n`` and ``presetn`` are placed at 0.35, 0.6 and 0.85 of the
``clk`` period, or at odd fractions of a nanosecond after a ``pclk`` edge, so
they never meet one of the times above. ``pclk`` starts 3.137 ns after
``clk``, and the two clocks never share an edge at the sign-off period.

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
* A new command of a queue that was disabled before its page response. After
  such a response only the commands of the restart set may follow.
* A reissued command for a member of the restart set whose slot a DONE out of
  order has freed. Such a member is skipped, and the next member must follow
  with its own tag.
* A new slot for a queue that a DONE out of order put in error while eight
  commands of the queue were in flight, since no slot can have been allocated
  to it before the error.
* A register read that differs from the prediction, a refusal that the
  specification does not allow, or an access taken that it refuses. A
  ``QUEUE_STATUS`` read that starts after an overflowing doorbell of the queue
  has completed must show the error, because APB order is kept.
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
two clocks never share an edge. Sign-off allows twelve runs, so a run may chain
parts with ``+``. Each later part starts after a core reset, with the link
partners' settings as at power-up. ``doorbell_order``, ``freed_reissue``,
``sustained``, ``lane_share`` and ``page_ends`` run as second parts behind
``errors``, ``half_beat``, ``single_queue``, ``lockstep`` and ``rings``,
``freed_last`` as the third part behind ``half_beat+freed_reissue``,
``sustained_spread`` (and ``sustained`` again, at seeds 2 and 3) behind ``random``,
and ``ring_offsets`` as the last part behind ``sustained_spread``. Each also runs
alone as ``+test=NAME``.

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
     - Prints the figures below over a window of 6,000 cycles after 12,000
       cycles of warm-up, then drains and checks free slots, idle queues and
       two completion indices. The warm-up covers the hand-over from the
       prefilled rings to the doorbell stream, in which a queue can wait for its
       next doorbell and a lane loses a cycle
     - Performance, R2, R3, activity for power
   * - ``+test=lockstep``
     - 12 queues from index 0 with equal rings and equal doorbells, so that
       all queues stand at the same ring index and meet in the same
       prefetch bank, under the same conditions as the workload. Then 8
       queues from index 0 in the same way at a first-beat latency of 20
       cycles, once with DONE 18 cycles after acceptance and once with 6.
     - Prints ``lockstep_descriptors_per_cycle`` and the two 8-queue
       figures, over half the window for the 8-queue cases
     - R1
   * - ``+test=single_queue``
     - Queue 5 alone with a ring of 1,024, first-beat latency 120 cycles,
       DONE 18 cycles after acceptance
     - Prints ``single_queue_descriptors_per_cycle``, to compare with the
       derivation's 32 / 153 = 0.21 at this latency
     - Performance, R3
   * - ``+test=faults``
     - Fifteen scenarios in turn. A fault among the first commands after
       reset, with the older command unreported. One page. One command over
       three unmapped pages (two source, one destination). Eight queues
       faulting together, with responses out of order. Eight queues whose
       first command fails its page response, then disable, enable and 16 new
       descriptors each. A fault with three commands in flight after nine. A
       FAULT while the port register holds a command of the queue with
       ``cmd_ready`` low. A queue disabled while its page request is out. An R
       error while a page request is out. A FAULT stepped across the cycle of
       a slot allocation. A second FAULT during a reissue. FAULTs and then
       other reports offered on all four ports in one cycle. Long commands
       resumed from large saved counts. Every queue, eight at a time, disabled
       while its page request is out, once with a restart set of one command
       and once with a set of eight and two more descriptors landed, with
       ``axi_arready`` held low while the doorbells are rung. The reissue
       behind a full port and the FAULTs waiting for their turn run on fixed
       queues and again on queues drawn from the seed.
     - Fault counts per scenario, resume addresses of every reissue, error
       codes 3 and 1, idle status, 16 DONEs and 64 free slots after the
       failed responses, the stalled command held until taken and then
       dropped by its old epoch, 64 free slots after every allocation trial,
       a FAULT taken before the whole set was reissued, no new command of a
       queue disabled before its page response
     - Faults and restart, R6, R7, R8, protocol-model counterexamples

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
       with ``rst_n`` falling 3 and 12 ns before ``presetn`` rises. Four pairs
       of joint resets, the second starting 1 to 10 ns after the core leaves
       the first. An APB reset in test mode at an unlisted address drawn from
       the seed. Eight queues given 12 descriptors each in doorbells of 1 to 3
       while ``clk`` runs at 40 ns.
     - Every completed doorbell carried out once (completion indices), a
       queue enabled just before a core reset reads disabled after it, no
       command offered in the first 30 cycles after the 8-cycle reset with
       ``cmd_ready`` held low, a report, a page response and an APB write
       attempted in the first cycle after a reset, ``axi_rready`` back within
       8 ``pclk`` cycles of the later release, clean registers after each
       core reset, and at the end every queue's status idle, without error
       and with error code 0
     - Clocks and resets, R9, R11
   * - ``+test=reenable``
     - Four queues with slow reads (300 to 400 cycles). Queue 32 is disabled
       once eight of its commands are done and its next reads are out, and
       its enable is then refused. The others are disabled after it, and all
       four get new rings. A queue whose read fails, re-enabled with a new
       ring. Four queues, two on each lane, disabled with descriptors landed
       behind a held port, then given new rings while another queue of the
       lane is busy. On each lane, a queue enabled again while its old
       descriptors drain from the lane, with the port released at eleven
       delays from 0 to 60 cycles. Sixteen queues started while eight others
       hold slow commands and landed descriptors.
     - Every new command matches the new ring, completion indices, 64 free
       slots, the other queue of the lane finishing while the disabled queue
       still holds descriptors in the lane, no old descriptor issued after a
       start, the busy queues finishing after the starts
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
   * - ``+test=errors+doorbell_order``, the second part
     - Rings of 64. A queue with two slow commands in flight is rung for 100
       descriptors, which overflows its ring, while ``axi_arready`` is held low
       for 500 cycles behind a doorbell of 32 to another queue and 0 to 3
       doorbells of 2 to others. The next access is a ``QUEUE_STATUS`` read or
       a disable. In four rounds a queue is rung for 2 to 16 behind three
       other queues' doorbells (32, 2 and 2) with ``axi_arready`` held low for
       800 cycles, and is then disabled, given a new ring in every other
       round, and enabled again. Last, the overflow with a read or a disable
       right after it runs 12 times at each ``clk`` period of 6, 10 and 14 ns
       without back-pressure, the queue rung for 2 just before it and one
       ``clk`` cycle before each trial stretched by a step of 0.1 ns.
     - The read right after the overflow returns 0x45, and once idle the queue
       reads 0x47 after a read and 0x46 after a disable. The restarted queue
       makes no read and no command until it is rung for 4 more, which
       complete, and ``QUEUE_INDEX`` then reads 4. An enable refused because
       the queue read before its disable is tried again once it is idle
     - APB port (APB order), Doorbells, Enable and disable, Requests that meet
       (disable and a doorbell in flight), Clocks and resets (clock ratio)
   * - ``+test=half_beat+freed_reissue``, the second part
     - Queues 1, 2, 3 and 5 keep taking slots throughout. Queue 9 holds
       indices 0 to 7 in flight, all slow but index 0, with four more
       descriptors behind them. A DONE frees one of indices 2 to 5 out of
       order, and index 0 then faults and gets a successful page response.
       Queue 0 runs 21 trials in which the FAULT comes from each of its eight
       commands in turn. Port 0 stalls for 200 cycles once the first reissued
       command is taken, and 0 to 40 cycles later a DONE frees the set member
       1, 3 or 5 places after the one that the port offers.
     - The freed index is not offered again, the other seven members are
       reissued in ring order with their own tags and the reissue mark, no
       new slot is allocated to the queue, and the queue ends idle with error
       2 and ``QUEUE_INDEX`` at the freed index, where ``C`` stops. 64 free
       slots at the end
     - Progress ports (DONE out of order), Errors, Enable and disable, Faults
       and restart, Interface revision 1
   * - ``+test=half_beat+freed_reissue+freed_last``, the third part
     - Queue 0, ring of 64, holds a restart set of 2 to 8 slow commands; the
       fourth, or the last but one in a smaller set, faults. Sixteen queues of
       lane 1 are kept full, so that lane 0's reads of the prefetch buffer are
       refused now and then. A DONE for the last member, not the oldest,
       reaches the pin 0 to 40 cycles (steps of 4) after the page response;
       the port stalls in two trials of three, and descriptors land behind
       the set in three of four. Trials with the port held once it takes the
       first reissued command follow.
     - The queue enters error 2, and the freed member is skipped and takes no
       new slot, unless its reissue reached the port register before the
       DONE acted, in which case it keeps its mark and the freed tag
     - Faults and restart, Errors, Progress ports
   * - ``+test=lockstep+lane_share``, the second part
     - Both ports stall. Three queues of lane 1 take 32 descriptors each
       (96 held). While ``axi_arready`` is high in 3% of cycles, four more
       queues of lane 1 and then eight of lane 0 are rung for 32 each.
     - Once a register read shows that fetch has taken every doorbell, and
       four ARs later, no AR of a lane comes while it holds more than 64
       descriptors more than the other lane (read or asked for and not
       completed; the margin of 32, three bursts in fetch's stages and one
       more) and five or more of the other lane's queues want a fetch. Prints
       ``lane_share_reads_checked``
     - Performance (lane share of memory)
   * - ``+test=rings+page_ends``, the second part
     - Every queue, with a ring of 256 (two pages), is rung for 126 and, once
       it has read up to beat 62, for 8 more, so that a burst starts on the
       last beat of its first 4 KB page.
     - The port rule on 4 KB pages, every command once and in order
     - AR bursts (4 KB pages)
   * - ``+test=random+sustained_spread+ring_offsets +seed=1``, and with
       ``sustained`` after ``random`` at seeds 2 and 3
     - As ``sustained`` below, with each read's first-beat latency drawn from
       60 to 110 cycles; memory sends first beats earliest deadline first, so
       each reaches the port within 110 cycles of its AR. ``sustained`` runs
       at seeds 2 and 3 as well, and ``ring_offsets`` follows at every seed.
     - As ``sustained``; prints ``sustained_spread_descriptors_per_cycle``
       and ``sustained_spread_first_beat_latency_worst``
     - Performance
   * - ``+test=single_queue+sustained``, the second part
     - 64 queues with rings of 512. Even doorbells of 46 to 64 descriptors go
       to the queue with the most room as fast as the APB takes them. Memory
       returns one beat per cycle with a first-beat latency of 100 cycles, each
       first beat at the port within 120 cycles of its AR, and
       the dispatcher takes a command every cycle and reports DONE 16 cycles
       later, without PROGRESS.
     - Prints ``sustained_descriptors_per_cycle`` over 30,000 cycles after
       40,000 cycles of warm-up and fails unless each lane issues a command in
       every cycle of the window. At least 32 queues of each lane must have
       descriptors not yet done at the end of every 1,000 cycles of the
       window. Then drains and checks free slots and idle queues
     - Performance
   * - ``+test=random+sustained_spread+ring_offsets +seed=1`` and the runs at
       seeds 2 and 3, the last part
     - As ``sustained`` above, with each ring base at a 64-byte step from 0 to
       4,032 bytes past a 4 KB boundary, drawn from the seed for every queue.
       Memory draws a first-beat latency of 100 cycles and sends first beats
       earliest deadline first, so that each reaches the port within 110
       cycles of its AR.
     - Prints ``ring_offsets_descriptors_per_cycle``, the worst first-beat
       latency and the cycles of the window in which each lane issued no
       command. Fails when the rate falls under 1.9995, where it no longer
       reads 2.000 at three decimals. The busy queues and memory conditions
       are checked as in ``sustained``
     - Performance (ring bases inside a page)

Protocol-model counterexamples
------------------------------

Each counterexample of the protocol models (see the protocol models note,
section Counterexamples) is replayed at the ports in the ``faults`` run.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Scenario
     - How the bench makes it and what it checks
   * - Select misses the slot allocated in the cycle of the FAULT
     - FAULT in the cycle of a slot allocation
     - Commands 0 to 7 of queue 4 are in flight and descriptor 8 waits for
       the slot that the DONE of command 0 frees. The FAULT of command 1 is
       taken 1, 2, 3 and more cycles after that DONE, each time with a failed
       response, and ``FREE_SLOTS`` read while the page request is out (56 or
       57) tells whether descriptor 8 had its slot by then. The first gap at
       which it had is the cycle of the allocation. Successful responses are
       then tried at that gap and one cycle to each side. Every trial must
       end with 64 free slots, a failed one with error 3 and ``C`` = 1, a
       successful one with all 10 commands done in ring order.
   * - Squash clears a port register that offers its command
     - FAULT while the port register is stalled
     - ``cmd_ready`` of lane 0 is held low for 300 cycles after the first
       command of queue 26, and the FAULT of that command is taken while the
       next one waits. The port rule holds ``cmd_valid`` and ``cmd_data``, the
       waiting command reaches the dispatcher with the old epoch and is
       dropped, and the reissue follows with the new epoch.
   * - Failed response leaves the epoch or the mask's slots
     - Failed responses on eight queues
     - The first command of each of queues 16 to 23 fails its page response.
       After disable and enable, 16 new descriptors must complete with the
       toggled epoch and ``FREE_SLOTS`` must return to 64.
   * - Reissue reads the counter store whatever the saved flag
     - Three commands in flight after more than eight, and a fault among the
       first commands after reset
     - Queue 24 runs nine commands with PROGRESS, then command 11 faults
       while 9 (with a PROGRESS of its own) and 10 (without, its counter
       entry written by command 2) are in flight. They resume from the saved
       count, from 0 and from the FAULT's count.
   * - Restart set taken from the faulting command on
     - Fault among the first commands after reset
     - The younger of two commands faults, and the older, unreported, must be
       reissued first from 0.
   * - FAULT while the queue is still reissuing (the messages model only)
     - Second FAULT during a reissue
     - Command 0 of queue 36 faults on a second page as soon as its reissued
       copy is accepted, while lane 0 is stalled for 40 cycles and shared with
       three busy queues. The run fails unless that FAULT is taken before
       every command of the set has been reissued at the port, and all 8
       commands must then complete once, in ring order.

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
     - As ``descriptors_per_cycle``, with 12 queues in lockstep
   * - ``lockstep_8_queues_descriptors_per_cycle``
     - lockstep
     - The same for 8 queues at a first-beat latency of 20 cycles
   * - ``lockstep_8_queues_turnaround_6_descriptors_per_cycle``
     - lockstep
     - The same with DONE 6 cycles after acceptance
   * - ``single_queue_descriptors_per_cycle``
     - single_queue
     - As ``descriptors_per_cycle``, for one queue
   * - ``sustained_descriptors_per_cycle``
     - sustained
     - As ``descriptors_per_cycle``, over 30,000 cycles after 40,000 cycles of
       warm-up
   * - ``sustained_first_beat_latency_worst``
     - sustained
     - As ``first_beat_latency_worst``, for the sustained window
   * - ``sustained_spread_descriptors_per_cycle``,
       ``sustained_spread_first_beat_latency_worst``
     - sustained_spread
     - As the two above, with first beats spread from 60 to 110 cycles
   * - ``ring_offsets_descriptors_per_cycle``,
       ``ring_offsets_first_beat_latency_worst``
     - ring_offsets
     - As the two sustained figures, with ring bases inside their pages
   * - ``ring_offsets_lane_0_cycles_lost``,
       ``ring_offsets_lane_1_cycles_lost``
     - ring_offsets
     - Cycles of the window in which the lane issued no command
   * - ``lane_share_reads_checked``
     - lane_share
     - ARs judged by the lane-share check
   * - ``cycles``
     - every run
     - ``clk`` cycles simulated

The bench fails a run on a figure only in ``sustained``, ``sustained_spread`` and
``ring_offsets``. In the first two a lane that misses a cycle of the window fails
the run, and ``ring_offsets`` fails when its rate falls under 1.9995. Each prints
its figures before the check. The throughput goal is judged by sign-off, and the other figures are
compared with the specification in the run records, so that a throughput
shortfall never hides a functional result.

Coverage
--------

``make coverage`` measures line and branch coverage of the RTL in ``rtl/``
over every run of the run list. The macro models and the bench are not
counted. The bench is built a second time with the two-state simulator's line
and branch points (``tools/verify.mk``), every run must pass, and the points
of all runs are merged and annotated under ``build/verify/coverage``.

* The instances of a module count as one.
* A line is a source line that holds a statement of some block. It counts as
  reached when every block that holds it ran.
* A branch is each arm of an ``if`` or ``?:`` and each case item.
* The target fails below 90% of lines or of branches.

Modules without a procedure or a branch (the top, the clock gate, the reset
bypass and the memory wrappers) have no points. Exclusions stand in
``tests/coverage/exclusions.txt``, one a line with its reason, and one that
matches nothing fails the target.

.. list-table::
   :header-rows: 1

   * - Excluded
     - Reason
   * - ``fixed_bits`` in ``cse_resume_address``
     - A constant function, run only at elaboration to set two localparams
   * - Both arms of ``if (counter_read_ready || decode_drop)`` in ``cse_lane``
     - The counter store refuses a read only when two lanes ask for one
       bank. At two lanes lane 0 reads even queues and lane 1 odd ones, and
       the bank is the low two bits of the queue.

Figures with the twelve runs from ``workload`` to ``random``, which were the
whole run list when they were taken:

.. list-table::
   :header-rows: 1

   * - Module
     - Lines
     - Branches
   * - ``cse_async_fifo``
     - 9 of 9
     - 6 of 6
   * - ``cse_fault``
     - 174 of 174
     - 84 of 86
   * - ``cse_fetch``
     - 97 of 99
     - 82 of 82
   * - ``cse_handshake``
     - 11 of 11
     - 6 of 6
   * - ``cse_lane``
     - 195 of 195
     - 58 of 58
   * - ``cse_lane_queue``
     - 20 of 20
     - 22 of 22
   * - ``cse_pfb``
     - 49 of 49
     - 22 of 22
   * - ``cse_progress``
     - 99 of 99
     - 28 of 28
   * - ``cse_regs``
     - 81 of 81
     - 64 of 65
   * - ``cse_reset_sync``
     - 11 of 11
     - 4 of 4
   * - ``cse_restart_select``
     - 33 of 33
     - 2 of 2
   * - ``cse_resume_address``
     - 58 of 58
     - 4 of 4
   * - ``cse_rob``
     - 73 of 73
     - 40 of 40
   * - ``cse_sync``
     - 3 of 3
     - none
   * - All
     - 913 of 915 (99.8%)
     - 422 of 425 (99.3%)

Not reached, and not excluded because we have not shown them unreachable:

* ``cse_fetch``, the reread of queue state for a burst that lacks its data.
* ``cse_fault``, the pick of a FAULT that waits while another is selected.
  One FAULT acts a cycle and the select takes one a cycle, so it may be
  unreachable.
* ``cse_fault``, the cancel of a page request whose queue is started while it
  goes out. It is likely unreachable, since the queue holds the slot of its
  FAULT until the response and so cannot be started before.
* ``cse_regs``, a register access whose queue-state read is refused because
  fetch or a PASID lookup uses the port in that cycle. A run with ring
  register reads during heavy fetch would reach it.

``make coverage-self-test`` feeds the figures of the ``errors`` run alone
(84.7% of branches), a bar of 101% and an exclusion that matches nothing, and
each must fail.

Four-state reset check
----------------------

``make four-state-reset`` runs ``tests/four_state/reset_check_tb.sv`` in the
four-state simulator, where every register and memory of the engine starts
unknown, once for each seed of ``RESET_CHECK_SEEDS`` (1 to 4). Both resets are
low from time 0 for 45 to 84 ``clk`` cycles, which keeps the four ``pclk``
cycles that the specification asks for. ``rst_n`` is released first and
``presetn`` 1 to 41 ns later. One queue (1, on lane 1 and progress port 1)
then gets a ring of 8 and four descriptors, its first report is a FAULT
answered by a successful page response, and every later report is a DONE.
``FREE_SLOTS`` and ``QUEUE_INDEX`` are read back, and the run ends with a core
reset alone of 4 to 19 cycles and an APB reset alone of 20 to 60 ns. The seed
draws every length in these ranges and the phase of ``pclk``, and the run
prints them on its ``FOUR-STATE DRAW`` line.

The first draws allowed a power-up reset of 20 cycles. Seven of 24 seeds then
failed, each with fewer than three rising ``pclk`` edges before ``rst_n`` rose:
the joint reset had not cleared the crossings, and the core's outputs were
unknown after release. The specification set no length, so it now asks for
four ``pclk`` cycles, and all 24 seeds pass with the bench keeping to it.

The bench lists the control outputs itself. They are sampled at every falling
edge of their clock from the third edge after their reset first falls, so the
check covers the reset itself as well as the cycles after it.

.. list-table::
   :header-rows: 1

   * - Output
     - Must be known
   * - ``axi_arvalid``, ``axi_rready``, ``page_req_valid``,
       ``page_rsp_ready``, ``cmd_valid``, ``prog_ready``
     - in every sampled ``clk`` cycle
   * - ``apb_pready``
     - in every sampled ``pclk`` cycle
   * - ``apb_pslverr``, and ``apb_prdata`` of a read
     - in the cycle that completes an access
   * - AR fields, ``page_req_data``, ``cmd_data``
     - while their valid is 1
   * - ``scan_out``
     - not checked, because it carries only the scan chains, which are
       inserted in the layout and unused in operation

The run also fails if no output was unknown before reset, which would mean
that it did not start from unknown state. Each seed prints ``FOUR-STATE PASS``
or ``FOUR-STATE FAIL``, and ``FOUR-STATE SUMMARY`` counts them. The target
fails if any seed fails.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - The RTL, seeds 1 to 4
     - ``FOUR-STATE PASS`` at every seed, 1,028 to 1,080 ``clk`` and 89 to 93
       ``pclk`` cycles sampled, 6 commands
   * - A copy of ``cse_fetch`` without the reset of ``ar_main_valid``
     - ``FOUR-STATE FAIL``, ``axi_arvalid`` unknown at 81.9 ns
   * - The RTL with ``+inject_unknown=1``, which makes the bench read
       ``axi_arvalid`` as unknown in one cycle
     - ``FOUR-STATE FAIL``

The last two are ``make four-state-reset-self-test``, in which every seed
must fail.

Restart select proof
--------------------

``make restart-select-proof`` proves by induction that the restart select's
registered result matches a reference search one cycle after every pick, at
64 slots, 2 lanes and 4 pick copies (``tests/formal``). The reference starts
at the queue's completion index and takes the first of the next 8 ring
indices that a slot of the queue holds. The proof assumes that the pick copies
are equal and that every slot of the picked queue lies within 8 of the
completion index, which the proof itself does not show (see Slot window
check below). It leaves ``select_index`` unchecked when the queue has no slot in
flight, where the specification says nothing. The prover runs with a 900 s
limit, and a timeout or an undecided result fails the target. It took 104 s.

``make restart-select-proof-self-test`` runs the same proof on three patched
copies of the module (a look-ahead in place of the look-back, a look-back of
one position, and swapped upper index bits). Each ended in a counterexample
at the first step.

Slot window check
~~~~~~~~~~~~~~~~~

The window that the proof assumes is checked in the bench, on the engine as a
whole, because the ring indices of new slots come from the lanes and the
fault unit only stores them. ``tb/window_checks.sv`` reads ``slot_valid``,
``slot_queue`` and ``slot_index`` of ``dut.u_fault`` at every falling edge of
``clk`` while the core is surely out of reset. For every queue, the ring
indices held by its valid slots must fit in 8 consecutive values modulo 32,
which is the condition that the proof places on the picked queue for some
completion index. A miss fails the run with ``BENCH FAIL: slots of
queue``. The checker reads the RTL hierarchy, so it is left out of netlist
runs.

``make window-check`` builds the bench with the checker and runs the whole
run list. Until the bench instantiates it, the target adds the instance to a
copy of the bench in its build folder. The twelve runs from ``workload`` to
``random`` passed on the RTL of commit f3d0161, and the target took 92 s, 13 s
of it in the runs.

``make window-check-self-test`` runs ``single_queue`` on a copy of
``cse_fault`` in which every odd ring index is stored with bit 4 inverted.
The lookup compares bits 3:0 only, so the engine runs on, but the checker
must fail. It failed at 712 ns on queue 5, holding ring indices 0 and 17,
and the target took 89 s with its build.

Scan flush with delays
----------------------

``make scan-flush`` shifts every chain of the routed netlist without delays.
``make scan-flush-timed`` repeats it with the delays of the routed database
in mode ``shift``, at SS with the late delays and at FF with the early ones,
and with the cell models' timing checks in place (``tests/scan/README.rst``,
section Timed flush). In release 1.0 the flush clocked ``pclk`` on
the same edge as ``clk``, and the timing checks reported 444 violations at SS
and 119 at FF on the functional ``D`` inputs of seven ``u_regs`` flops fed from
``pclk`` flops, across a crossing that the shift constraints of that release
left untimed for hold. Since release 1.0.1 the shift constraints and the flush
raise ``pclk`` half a period after ``clk``, and on the final database both
corners pass with the data of all 16 chains right and no violation. The target
fails on any violation.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and a mutant counts as caught when some run fails or hangs.
The runs below were added or sharpened for the survivors of its first run on
this bench. Each checks a rule of the specification, not a detail of the RTL.

* ``faults``: every queue, eight at a time, disabled while its page request is
  out, and the reference model's rule that such a queue takes no new slot
  after the response. ``axi_arready`` is held low while the doorbells are
  rung, so read requests pass through the AR skid register.
* ``reenable``: a disabled queue's descriptors left in the lane while another
  queue of the lane must still finish, on both lanes. A start stepped across
  the drain of old descriptors. Sixteen starts beside eight busy queues.
* ``faults``: a queue of each lane faults with its set in flight and is
  disabled while its page request is out. Its lane's port is held meanwhile
  and fills with two other queues' commands, so the reissue after the page
  response must wait for room in the lane. The passes give sets of one and of
  eight, and the last two take the response one cycle later.
* ``faults``: FAULTs are offered on every port in one cycle, each followed in
  the next cycle by a DONE of another queue of that port whose commands run
  three indices ahead. A round on ports 1 to 3 between two rounds on every
  port makes each port's FAULT wait for its turn in some round.
* ``resets``: an APB reset in test mode. With ``test_mode`` = 1 the
  synchronisers are bypassed, so ``apb_pready`` must stay 0 from the fall of
  ``presetn`` while an access to an unlisted address is held at the pins.
* The reference model fails an ARID that is reused while a burst with that ID
  is outstanding, and it names each command field that differs from its
  descriptor, with the value seen and the value expected.
* ``resets``: doorbells with a slow core clock. The specification now states
  that the crossings make no assumption on the clock ratio in operation
  (Urmia-CSE interface, Clocks and resets). Eight queues get 12 descriptors
  each in doorbells of 1 to 3 while ``clk`` runs at 40 ns, four times the
  ``pclk`` period, so the FIFO fills and later writes wait for room. Every
  doorbell must be carried out exactly once, which the completion indices
  and the reference model show, and the run fails if no doorbell waited.
* ``resets``: four pairs of joint resets, the second starting 1 to 10 ns after
  the core leaves the first, while the acknowledgement of the first is still
  high. Both releases are held to the 8 ``pclk`` window at ``axi_rready``, and
  the first read of ``ID`` afterwards must return its value without error.
* ``faults``: the reissue behind a full port and the FAULTs waiting for their
  turn run a second time on queues drawn from the seed (an even and an odd
  queue from 44 to 63, and a block of eight starting at 48 or 56). The
  hand-picked queues stay as the first pass. ``resets`` draws the unlisted
  address of the APB reset in test mode from the seed (0x204 with the
  default seed).
* ``page_ends``: a burst from the last beat of a 4 KB page on every queue, for
  a survivor that inverted a bit of one queue's ring base as fetch's 4 KB cut
  reads it. The port rule on 4 KB pages then fails the run.
* ``lane_share``: both lanes wanting fetches while one holds far more, for a
  survivor that inverted a bit of one lane's sum in the lane share. The share
  is a rule of the microarchitecture (Fetch), the one exception to the rule
  above, and the run judges it from the ports.

Sign-off's bench check gave 113 s of simulation for the twelve runs, with
other jobs on the machine, and ``make bench`` 92 s on an idle one. That is
over the 40 s that sign-off asks for, which it notes and passes (16 of 16
items): the three seeds of ``sustained`` and ``sustained_spread`` take 70,000
cycles each. ``ring_offsets`` adds 70,000 cycles at each of the three seeds, and
``make bench`` then took 97 to 100 s with other jobs on the machine.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Rule of the specification
     - Result
   * - Doorbells with a slow core clock
     - A doorbell waits while the FIFO is full, and every accepted doorbell
       is carried out exactly once. The crossings assume no clock ratio.
     - Catches ``cse_async_fifo.sv:40``. With each bit of the full compare
       inverted in turn, the run lost doorbells (queue 16 ended with 9 or 4
       of 12 done) or read a descriptor that was never posted.
   * - Joint resets back to back
     - Both domains leave reset at most 8 ``pclk`` cycles after the later
       release.
     - Misses ``cse_reset_sync.sv:81``. The shorter ack timeout only makes
       the core leave reset earlier, and the APB side stays cleared
       throughout, so both releases keep the window.
   * - First access after a joint reset
     - The specification gives no bound on the completion of an access.
     - Misses ``cse_handshake.sv:71``. The core serves the cleared request
       before the APB side leaves reset, so the first read of ``ID`` took 5
       ``pclk`` cycles with and without the mutant. No bound was added.
   * - Queues and address from the seed
     - As in the runs above
     - With the default seed the address is 0x204, and
       ``cse_reset_bypass.sv:14`` is still caught by ``resets``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - First run
     - Second run
     - Third run
     - Release 1.2
     - Now
   * - All modules
     - 26 of 30
     - 19 of 30 (63%)
     - 23 of 30 (77%)
     - 25 of 30 (83%)
     - 26 of 30 (87%)
     - 27 of 30 (90%)
   * - Control logic
     - 14 of 20
     - 13 of 20 (65%)
     - 16 of 20 (80%)
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 19 of 20 (95%)

The figures of the last column come from sign-off's ``--only bench,mutants``
run after the status sweep joined ``resets``; the whole sign-off of release
1.2.1 gave 27 of 30 and 18 of 20 just before it.
The slow-clock doorbells catch the FIFO's full compare. Since ``ring_offsets``
joined the run list, the draw over all modules also catches the reset
acknowledgement mutant below; which run catches it was not traced. Three
survivors remain over all modules, and the first row below is kept for the
record of release 1.2:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no run catches it
   * - ``cse_reset_sync.sv:81``, ``ack_wait`` bit 0 stuck at 1, so the ack
       timeout after a joint reset is 24 cycles and not 48
     - The timeout is used only when a joint reset starts while the ack of
       the one before is still high. The APB side then stays cleared
       throughout, and the specification allows the earlier core release
       that follows. Back-to-back joint resets keep the 8 ``pclk`` window
       with and without it.
   * - ``cse_handshake.sv:71``, the answer toggle set to 1 at the clear
     - After a joint reset the core serves one request of its own, the
       cleared one, which reads ``ID``. No register changes, and the only
       trace is a later completion of the first access, which the
       specification does not bound. In the back-to-back resets the request
       is served before the APB side leaves reset, so no trace remains.
   * - ``cse_sram_rf64.sv:13``, the write clock of the restart-index table
       inverted
     - The entry is written at the select and read only at the page
       response, two or more cycles later, so a write half a cycle early is
       never seen.
   * - ``cse_clock_gate.sv:9``, the test enable of prefetch bank 7's read
       register inverted
     - The gate is then always open in operation. The register is read in
       the cycle after each load, so the extra loads change only power, and
       the RTL has no scan chains.

In control logic one mutant survives, and the second row is kept for the
record of earlier draws:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no run catches it
   * - ``cse_progress.sv:236``, the fault turn's low bit stuck at 1
     - The turn then visits ports 0 and 2 only. That changes which waiting
       FAULT acts first, an order that the specification leaves free, and
       one FAULT still acts every cycle.
   * - ``cse_rob.sv:194``, reorder entry 82's last flag loaded when the entry
       is not allocated
     - The flag then follows the length of the last burst issued. It shows
       only when that burst was a single beat while entry 82 lies inside a
       longer burst and every entry is in use, because the early release
       then gives out the burst's ID again while its last beats are
       outstanding, which the reference model fails. A trial with sixteen
       queues against a slow memory that interleaves bursts kept 122 to 126
       entries in use, but the last burst was then always four beats long,
       so it was not kept. This mutant is not in the draws of release 1.2
       and after, whose second survivor is the next row.
   * - ``cse_regs.sv:487``, bit 1 of one queue's next error code stuck at 1
     - Caught since ``resets`` reads every queue's status at its end and each
       status read without an error expects code 0. Before that, no run read
       the status of the mutated queue, and a status without an error was not
       checked for its code. It survived the draws of release 1.2 and 1.2.1.

A weakness remains in the catch of the unallocated count: it rests on the
passes with the later page response sampling the other phase, which a timing
change in the RTL could move. The hand-picked queues (27, 34 and 40 to 47)
are kept as the first pass and a drawn pass follows, so the catch no longer
rests on one choice alone. The drawn passes were not judged against these
mutants one by one.

Status on the current RTL
-------------------------

On the frozen RTL of commit f3d0161 the twelve runs from ``workload`` to
``random`` pass in the two-state simulator that sign-off uses and in the
four-state one. Sign-off's bench check passes, with the bench simulating for
19.0 s of the 40 s that it allows (``--only bench``, with the runs of the
Mutants section). The coverage, reset check and mutant figures are in the
sections above.

On the RTL of commit 39b0699 those twelve runs still pass in both simulators,
and the three new tests, then runs of their own, fail in both:

.. list-table::
   :header-rows: 1

   * - Run
     - Failures
     - Wall time of the whole run
   * - ``doorbell_order``
     - The status read right after the overflow returns 0x01 with 0, 1 or 2
       doorbells between, and after a disable the queue ends at 0x02. In
       every round the restarted queue reads and issues from index 0 for the
       doorbell written before its disable. At ``clk`` periods of 10 and 14 ns
       the read shows no error, and at 14 ns a disable loses it in 5 of 6
       trials
     - 1.5 s
   * - ``freed_reissue``
     - The freed index is offered in the reissue with a new tag and mark 0,
       or with the tag that the DONE freed while another queue takes that tag
     - 1.5 s
   * - ``sustained``
     - 1.996 commands per cycle, with lane 0 idle in 96 and lane 1 in 20 of
       the 30,000 cycles
     - 5.5 s

Readings and limits
-------------------

Where the specification leaves a point open, the bench takes the reading
below.

* The specification asks for six busy queues per lane, a figure derived for
  a first-beat latency of 120 cycles. We take the derivation itself as the
  condition. A queue's 32 prefetch slots then allow 32 / (latency + 5 + 9 +
  turnaround) descriptors per cycle, and its 8 commands in flight allow
  8 / 30 with the specification's estimate of 30 cycles from pick to DONE.
  Twelve queues at the plan's latencies are inside it, and so are eight
  queues at a latency of 20 cycles, with 0.62 and 0.27 per queue. Eight
  queues need 0.25 per queue, so the second limit leaves them a margin of
  only 7%, and a pick to DONE time above 32 cycles brings them below two a
  cycle. The case with a turnaround of 6 cycles removes that limit, so that
  its figure shows what the lanes alone lose to bank conflicts.
* A core reset alone is seen by the APB side within 8 ``pclk`` cycles of the
  release of ``rst_n``. An access that starts later and is refused as if the
  core were in reset fails the run.
* The freeze after a FAULT is judged at the page request: no new command of
  the queue may be offered once it has gone out. Commands offered between the
  FAULT and the page request are accepted and dropped by the dispatcher model.
* An R error is recorded by the bench as its beat reaches the port, and by the
  engine only as the beat leaves the reorder buffer behind every beat
  requested before it. A doorbell in between still raises ``P``, so the bench
  counts a doorbell of such a queue as posted until a ``QUEUE_STATUS`` read
  shows the error or the queue is seen idle.
* The enabled bit of QUEUE_STATUS is not judged while a queue is in error,
  and QUEUE_INDEX is not judged after a DONE out of order, except in
  ``freed_reissue``, where ``C`` must rise to the freed index and stop there,
  since the oldest in-flight command is the one at ring index ``C``.
* A DONE that frees a member of a restart set during its reissue removes the
  member from the reissue, even if its command is already inside the lane.
  Only the command that a port register offers stays, so ``freed_reissue``
  frees members behind it.
* In ``sustained`` memory queues bursts that arrive together behind its one
  beat per cycle, so a first beat can come later than the 100 cycles set, up to
  120 cycles at the port. The run fails if memory offers no beat in a cycle in
  which one is due, and ``axi_rready`` stays high outside reset, so a first beat
  after 110 cycles waits only behind a beat in every cycle, as the Performance
  condition allows. The run prints the worst first-beat latency of its window.
  ``sustained_spread`` keeps each first beat within 110 cycles as seen at the
  port.
* ``sustained`` places every ring base on a 4 KB boundary. A ring of 512 then
  fills four whole pages, and once the rings are full no burst is cut at a page
  or ring end. The specification asks only for a 64-byte aligned base
  (Urmia-CSE interface, Ring configuration). With a base inside its page, bursts
  are cut short at page and ring ends and the lanes' shares of memory drift.
  ``ring_offsets`` covers this case. On the RTL of release 1.1, which has no lane
  share, it lost 5 to 65 lane-cycles of its window alone at seeds 1 to 6 and
  failed at seeds 1, 3, 4 and 6, while ``sustained`` passes there. In the run
  list it failed at seed 2 only.
* On the current RTL ``ring_offsets`` still loses up to 11 lane-cycles in
  30,000 cycles (3 to 10 alone at seeds 1 to 6, 5 to 8 in the run list, and up
  to 11 with other draws of the offsets), so its rate reads 2.000 without a
  command in every cycle. A trace of the lanes shows each lost cycle after
  reads of single descriptors from the prefetch buffer that were refused
  outside the lane's turn, which left the lane queue empty. The loss lies in
  the lane's read path and not in the lane share, so the part judges the rate
  at three decimals, as the throughput target is stated, and not every cycle.
* The lane share is a rule of the microarchitecture (Fetch), not of the
  interface. ``lane_share`` judges it from the ports with the allowances that its
  row states, since fetch counts a burst when it picks it.
* Writes to read-only registers are not driven.
* PASID and ring base read back as unknown until written, so reads of them
  are judged only once written.
* The cycle of a slot allocation is not seen at the ports. The allocation
  trials find it from ``FREE_SLOTS``, which counts the slots allocated up to
  the cycle of the FAULT because none may be allocated to the queue after it.
* A reissue in progress is not seen at the ports either. A FAULT counts as
  taken during the reissue when some command of the set has not yet been
  taken with the new epoch, which covers a FAULT that meets reissued
  commands inside the lane as well as one that comes before the pick stage
  has finished.

These are not exercised: ring indices wrapping at 2\ :sup:`17`, an R error
for a queue already disabled, and the scan ports, which stay at 0.

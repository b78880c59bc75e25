Urmia-CSE design review
=======================

The plan was reviewed before design work by reviewers who had no part in it and were
given only the requirements and the plan. They worked concrete cases through it and
reported faults with a failing case. A second reading of the plan added cases S1 to
S6, and our own work added cases O1 and O2. Each row names the testbench run (see the
test plan) or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A 4-entry lane queue is fully committed by the read round trip, so a read
       refused by a drain write costs a decode slot. Eight queues in lockstep lose
       one read in four, 1.6 to 1.9 descriptors per cycle.
     - high
     - 8-entry lane queue, entries reserved at grant
     - ``workload`` (64 queues, 2.000) and ``lockstep`` (12 queues in step,
       1.993, still short of 2.0; 8 queues in step, 1.827 at an 18-cycle
       turnaround and 1.994 at 6, limited by 8 commands in flight a queue; see Lockstep throughput below)
   * - R2
     - Doorbells through the APB handshake take 4 ``pclk``, so rings of 64 cap the
       block at about 1.44 descriptors per cycle.
     - high
     - Doorbell FIFO, posted in 2 ``pclk``; at least 45 descriptors a doorbell
     - ``workload`` driven through APB, figure ``pclk_cycles_per_doorbell``
   * - R3
     - Throughput holds only under unstated latency and turnaround conditions.
     - medium
     - Conditions stated in the interface note, section Performance
     - ``workload`` inside the conditions (2.000), ``single_queue`` (0.193
       against about 0.21)
   * - R4
     - A ring size that is not a power of two collides in the index modulo 32.
     - high
     - Sizes are written as log2 from 3 to 16, so other sizes cannot be expressed,
       and out-of-range values are refused with PSLVERR
     - ``rings`` (log2 2 and 17 refused, 256-entry ring with wrap-around)
   * - R5
     - Bursts cut only at the ring end can cross a 4 KB boundary.
     - high
     - Bursts also cut at every 4 KB boundary
     - Bench assertion on every AR, ``rings``
   * - R6
     - A failed page response left the queue's slots allocated and its epoch
       unchanged, so the queue can never issue again and eight failures empty the
       slot pool.
     - high
     - On a failed response toggle the epoch and free the set's slots
     - ``faults`` (failed response, disable, enable, 16 descriptors; eight queues)
   * - R7
     - Reports counted from the start of the reissued command were stored as
       progress from the descriptor's start, so a second fault repeats elements.
     - high
     - Reports carry the remaining count; progress at reissue is count less
       remaining
     - ``faults`` (one command over three unmapped pages)
   * - R8
     - A counter entry shared by every eighth command is never cleared, so a
       reissue without a report of its own takes an older count, and after reset it
       reads X.
     - high
     - Saved flag per slot, cleared at allocation; progress 0 when clear
     - ``faults`` (two commands in flight after more than 8 of the queue); four-state
       simulation with a fault among the first 8 commands
   * - R9
     - A reset of one domain alone changes a handshake toggle without a request, so
       accesses repeat or act on reset data.
     - high
     - Crossing state clears only in a joint reset; what was sent is delivered once
     - ``resets`` (``rst_n`` pulses of 2, 8 and 40 cycles, ``presetn`` stepped
       across a ``pclk`` period)
   * - R10
     - Disable and enable with reads or commands outstanding lets old DONEs and
       beats reach the new run, or reuses a live tag.
     - high
     - Idle only with no read and no slot outstanding; enable refused until idle;
       the drain drops beats of an inactive queue
     - ``reenable``
   * - R11
     - A clock gate whose enable leaves out reset keeps a stalled lane's valid bits,
       and offers a pre-reset command after reset.
     - medium
     - Clock gate enables include the reset
     - ``resets`` (core reset with ``cmd_ready`` low and a command waiting)
   * - R12
     - The page request was routed on M4 and M6 only, both horizontal, from the
       spine to pins 70 um higher.
     - medium
     - Fault unit beside the keep-out, M7 up to a station at the page interface,
       then M4 and M6 to the pins
     - Bus plan check on the routed database
   * - R13
     - Choosing ``NUM_LANES`` from the synthesised count ignores placement growth
       and SRAM hold buffers.
     - medium
     - ``NUM_LANES`` from trial placements with hold buffers counted
     - Trial placements at 2 and 3 lanes
   * - R14
     - The lower spine held lanes, in-flight table, progress unit and counter store
       at 57% to 72%, while the top-row spine stayed under 20%.
     - medium
     - In-flight table, restart select, progress unit, counter store and fault unit
       beside the keep-out in the top row
     - Cell area in the lower-spine rectangle and legalisation displacement after
       the first global placement
   * - R15
     - One feed point a bump reads 2.7% at 1.6 W/mm\ :sup:`2`, which leaves no
       margin under 3%.
     - medium
     - Feed points on the M9 straps under each 16 um pad; plan for 2.5%
     - IR with pad points and with single points
   * - S1
     - A half-used R beat writes an unposted descriptor over a live slot (ring of
       64, 33 posted, command 1 faulting), and restart issues stale memory.
     - high
     - A valid bit for each half of a reorder entry, set only for requested
       descriptors, used as the bank write enables
     - ``half_beat``
   * - S2
     - A queue disabled or put in error during a page fault never reissues, so it
       never goes idle and keeps its slots; eight such queues stop the engine.
     - high
     - Disable and error stop only fetch and new allocation; slots already held
       are reissued and run to DONE
     - ``faults`` (disable and R error during a pending fault)
   * - S3
     - The restart squash withdraws ``cmd_valid`` while the dispatcher stalls it.
     - high
     - A port register that offers a command is not squashed; the dispatcher drops
       it by its old epoch
     - ``faults`` (FAULT with ``cmd_ready`` low); valid/ready assertions on every
       port
   * - S4
     - Overlapping resets clear only one side of the APB crossing, which replays
       writes and doorbells.
     - high
     - The joint reset is decided in one place and latched, and both domains stay
       in reset until each side acknowledges
     - ``resets`` (``rst_n`` falling shortly before ``presetn`` rises)
   * - S5
     - An asynchronous reset assertion near a ``pclk`` edge splits the enable of
       held crossing data, so a wrong register is written.
     - high
     - Both edges of each reset are synchronised before they act
     - Reset synchroniser structure in the crossing check; ``resets``
   * - S6
     - Eight busy queues hold 256 prefetch slots for about 157 cycles each, which
       gives 1.63 descriptors per cycle, and a single queue reaches 0.2, not 0.57.
     - medium
     - At least six busy queues per lane stated; single-queue figure corrected
     - ``workload`` at up to 117 cycles of memory latency and 18 of
       turnaround; ``single_queue``
   * - O1
     - After a failed page response the queue's freeze ends, and if its error
       reached the lane a cycle later, the lane could allocate a new slot for a
       queue in error.
     - medium
     - The error makes the queue inactive in the same cycle as the freeze ends
     - ``faults`` (failed response)
   * - O2
     - A prefetch read of a frozen queue that is in flight when the queue is
       rewound returns stale data into the reissue.
     - medium
     - Lane entries carry the queue's epoch and are dropped when it differs
     - ``faults`` with a fast translation agent

Every testbench run named above passes on the RTL. The trial placements of R13
are in the runs table, with the hold cells counted after a first clock tree. On
the final database of ``runs/grid-lanes2.rst``:

* R12: the bus plan check finds every segment on its layers, none across the
  keep-out on M1 to M5, and the page request's two segments with 127 and 98 ps
  of slack (``make target-bus-plan``).
* R14: the lower spine holds cells on 53.6% of its free area after placement
  and 59.2% at the end, and the top-row spine 51.9% and 53.0%
  (``make target-spine``).
* R15: the IR results with pad points and with single points are in the power
  note (``doc/power.rst``).

Lockstep throughput (R1)
------------------------

Twelve queues in lockstep, six a lane, stayed at 1.990 descriptors per cycle on the frozen RTL,
inside the conditions of the interface note. The first reading was that every
queue stands at the same ring index, so the two lanes meet in the same
prefetch bank. We probed the lanes in the 6,000-cycle window of the
``lockstep`` run, and the figures point elsewhere:

* Every queue stands at seven of its eight commands ahead of its completion
  index, so the pick reads one descriptor at a time. Two-descriptor reads are
  15% of the requests.
* 14% of the reads are refused, by a drain write that the pick could not
  see or by the other lane. The drain writes two of the eight banks in every
  cycle at full rate.
* A refused single read leaves the lane queue without a descriptor for one
  cycle. Decode stood empty with a descriptor arriving 30 times in lane 0 and
  24 times in lane 1, which is the 0.5% lost.

A ninth command in flight would give the pick room for pairs, but the bench's
reference model fails it at once, because the interface note allows eight a
queue. Three changes to the RTL were measured in scratch builds of the bench,
none of them in the repository:

.. list-table::
   :header-rows: 1

   * - Attempt
     - ``workload``
     - Lockstep, 12 queues
     - 8 queues
     - 8 queues, turnaround 6
   * - Frozen RTL
     - 2.000
     - 1.990
     - 1.757
     - 1.993
   * - 1. Bank of a slot offset by twice the queue number, so the two lanes'
       queues at one index read different banks
     - 1.998
     - 1.992
     - 1.759
     - 1.992
   * - 2. Pick prefers a queue that can read two descriptors
     - 1.999
     - 1.999
     - 1.753
     - 1.994
   * - 3. Both
     - 1.999
     - 1.993
     - 1.752
     - 1.994
   * - Release 1.1: pairs asked outside the head turn only with room for a pair
       at the head next, and fetch's pick waiting at a busy queue
     - 2.000
     - 1.993
     - 1.827
     - 1.994

The bank offset removes the refusals between lanes (refused reads fell from
14.4% to 13.4%) but not those by the drain, and it costs the 64-queue
workload its 2.000, which is a sign-off goal. Preferring pairs nearly closes
lockstep but loses the same cycle in the workload. None was kept. The repair
of the lane read path in release 1.1 raised lockstep to 1.993 and kept the
workload at 2.000, and the figure stays open at 1.993 with this cause. The 8-queue runs have four
queues a lane, fewer than the six that the interface note requires.

Interface revision 1
--------------------

Interface revision 1 (the reissue mark in command bit 253 and the revision in
``ID[15:8]``) was reviewed before its RTL patch was written, by a reviewer who
was given only the interface note with its new section and the change as asked
for. The rows below are the faults that the reviewer showed, and the fix made to
the interface note before the bench and the RTL patch were written. The bench is
the patched copy of the testbench that ``make eco1-bench`` ran at commit
5972652, which the bench has since taken in.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A command of queue ``q`` offered before ``q``'s FAULT and held by
       ``cmd_ready`` at 0 is accepted after the page response, ahead of the
       reissue, with the old epoch and mark 0. A dispatcher that relies on the
       mark alone runs it as new, and its slot is then reissued as well.
     - high
     - None in the design, because an offered command must stay unchanged until
       it is accepted. The note says that the mark does not replace the epoch
       for a stale command, and that the dispatcher still drops it by epoch.
       Among commands of the current epoch the mark alone tells a reissue.
     - the bench's old-epoch rule in ``faults`` and ``random``
   * - E2
     - A command of ``q`` can reach the port register between the cycle in which
       the FAULT is taken and the lane's drop (``t + 2`` at the latest), and the
       section did not say which mark it carries.
     - medium
     - Such a command carries the old epoch and the mark of the issue that it
       belongs to.
     - the bench's old-epoch rule in ``faults`` and ``random``
   * - E3
     - A read of ``ID`` during a core reset completes with ``apb_pslverr`` = 1 and
       returns 0, so software would read revision 0.
     - medium
     - Software takes the revision only from a read without error that returns
       0x4353 in [31:16].
     - the ``ID`` check at the start of every run; no run reads ``ID`` during a
       core reset
   * - E4
     - After a failed page response the section said that no command is marked,
       while a reissued command still offered keeps its mark 1.
     - low
     - The response marks no command, and a command still offered keeps its mark.
     - ``faults``, failed-response case
   * - E5
     - "New command" was used both for the mark's meaning and in the revision 0
       text, and a slot allocated but never offered fitted neither definition.
     - low
     - A reissued command is any command offered for a slot of a restart set
       after its successful response, offered before or not, and a new command
       is any other.
     - ``faults``, FAULT in the cycle of a slot allocation
   * - E6
     - The ordering rule for a bench that does not track slots did not say from
       which cycle it counts, nor how ring indices are known at the ports.
     - low
     - It counts from the cycle in which the FAULT is taken at its pin, and ring
       indices follow the order in which a queue's commands are first offered.
     - ``faults``, ``random``
   * - E7
     - The note did not say which revision the engine implements.
     - low
     - Revision 0 is the engine as first released, revision 1 the same engine
       with the new section applied.
     - the ``ID`` check at the start of every run

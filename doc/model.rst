Protocol models
===============

The ordering and replay rules of the command, progress and page ports are checked
with two Murphi models in ``model/``. ``messages.m`` holds the engine, the
dispatcher and the translation agent as processes that exchange messages, with
every interleaving allowed. ``pipeline.m`` holds one lane of the engine cycle by
cycle, with the in-flight table, the counter store, the restart select and the
command port register, and the dispatcher and agent acting once a cycle.

``make model`` (or ``make -C model``) generates each checker with rumur, compiles
it with ``-O2 -mcx16`` and runs it with 4 threads under a limit of 300 s. The
Debian package rumur is installed if it is missing. A model that reports an error,
leaves a cover property unreached or runs out of time fails the target. The logs
go to ``build/model/``.

Message model
-------------

* The engine issues a queue's commands in ring order, each with the lowest free
  slot as its tag, and keeps per slot the queue, the ring index and the saved
  flag. The counter store has one row per ring index modulo the queue depth.
* A report is handled when it reaches the head of its port. PROGRESS and FAULT
  write the counter store and set the saved flag, DONE frees the slot. FAULT
  freezes the queue. The restart select then takes the oldest ring index and the
  mask of the queue's slots and sends the page request.
* On a successful response the epoch is toggled and the mask is reissued in ring
  order, one command a step, with remaining = count - progress. On a failed one
  the epoch is toggled, the mask's slots are freed and the queue enters error.
* Disable and enable may happen in any state. Enable waits for the queue to be
  idle.
* The dispatcher takes each queue's commands in order and drops those with an old
  epoch. It performs one element of any running command at a time and reports it,
  with PROGRESS (remaining 0 included) or, for the oldest command, DONE. An
  element on an unmapped page gives FAULT, which stops every command of the queue
  and flips the epoch it accepts.
* The agent answers each page request with success, which maps the page, or
  failure.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Queues, one progress port each
     - 2
   * - Slots
     - 3
   * - Commands in flight per queue, counter rows per queue
     - 2
   * - Ring length
     - 3 (queue 0), 2 (queue 1)
   * - Elements
     - 3 for command 0 of queue 0 (on pages 0, 1 and 2), 1 for the others
   * - Pages
     - 3, all unmapped at reset
   * - Channel room
     - 4 commands and 3 reports per queue

Two queues need four slots to run at full depth, so they compete for the three.
Ring index 2 of queue 0 shares a counter row with index 0.

Pipeline model
--------------

A firing of the rule ``cycle`` is one clock edge, at which every register takes its
next value from the values of the cycle before. Disable and enable fire between
edges.

* Pick stage: round robin over the two queues. A queue that is reissuing takes
  its next mask entry with its old tag, otherwise a new slot is allocated from the
  free vector, lowest first.
* Lane stages: decode, command register and port register. The command register
  takes the remaining count from the saved flag and counter store as the command
  leaves decode. A stage moves when the next one is empty or moves, and the port
  register holds its command while ``cmd_ready`` is low.
* Progress port registers: a report is taken at one edge and acts at the next
  (counter-store write, saved flag, slot free, freeze).
* Restart select: reads the slot table in the cycle after the FAULT acts, one
  queue a cycle, and registers the queue. The registered result squashes the
  queue's commands in decode and the command register in the next cycle, and
  spares a port register that offers its command.
* Page-request table and one response register. The agent answers one request a
  cycle at most, in any order.
* The dispatcher chooses ``cmd_ready`` and, for each queue, one running command to
  work on (or none) every cycle, with the same behaviour as in the message model.
  A command accepted in the cycle of its queue's FAULT is stopped with the rest.

Its sizes are those of the message model.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Group
     - Check
   * - Ownership
     - A busy slot holds exactly one issued command, every issued command holds a
       slot, a queue never holds more than its depth, a tag is never live twice at
       the dispatcher. In the pipeline model every command in decode and the command
       register holds a live slot.
   * - Data
     - An element is never performed twice, and a command gives DONE only when each
       of its elements has been performed once. Reissue never reads an unwritten
       counter entry (a read of an undefined value is an error).
   * - Order
     - The dispatcher receives each queue's accepted commands in ring order, after a
       fault from the oldest stopped command on. DONE names the oldest command in
       flight. The restart point equals the oldest command in flight.
   * - Messages
     - A report for a slot that the queue does not hold, any report while the queue
       waits for its page, and a page response without a request are errors. In the
       pipeline model the port register never drops a command while ``cmd_ready`` is
       low.
   * - Deadlock
     - No stuck state, an idle queue has no fault pending, and from every reachable
       state the system can reach one in which every slot is free and every channel
       and lane stage is empty, and one in which every command has completed or been
       abandoned by a failed response.

The cover properties confirm that the runs reach the cases that matter.

.. list-table::
   :header-rows: 1

   * - Case
     - Message model
     - Pipeline model
   * - Command spanning three pages faults three times and completes
     - reached
     - reached
   * - Both queues wait for the select
     - reached
     - reached
   * - Queue disabled during a fault
     - reached
     - reached
   * - Failed page response
     - reached
     - reached
   * - FAULT while the queue is still reissuing
     - reached
     - not reachable at this depth (see below)
   * - FAULT while reissued commands are in the lane
     - no lane
     - reached
   * - Old-epoch command ahead of reissued ones
     - reached
     - reached (squash meets an offering port register)
   * - Reissue of a command with no report of its own, its row written by an older
       command
     - reached
     - reached
   * - Reissue from a saved count between 0 and the element count
     - reached
     - reached

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Memory
     - Result
   * - ``messages.m``
     - 2,003,779
     - 6,925,850
     - 61 to 68 s
     - 161 MB
     - no error
   * - ``pipeline.m``
     - 1,429,661
     - 7,498,267
     - 142 to 172 s
     - 97 MB
     - no error

Times are wall clock with 4 threads over two runs, and the liveness properties take
about half of each. A pipeline model with rings of 3 for both queues did not finish in 300 s (7.8
million states and still growing), so queue 1 has a ring of 2 there.

Neither model finds a fault in the rules as the specification states them. The
counterexamples below came from the alternatives we had to decide between while
writing the models. Each was run as a copy of the model with that one rule
changed, and each fix is the rule that the models now hold.

Counterexamples
---------------

Each counterexample becomes a directed testbench test, replayed at the block's
ports.

.. list-table::
   :header-rows: 1

   * - Variant
     - Failure found
     - Fix
   * - Select reads the slot table in the cycle the FAULT is held in the port
       register (pipeline)
     - 11 cycles. Queue 1 has one command in flight. In the cycle its FAULT sits in
       the progress port register, the pick stage allocates slot 0 to its next
       descriptor. The select reads the slot table in that same cycle and misses
       slot 0, and the squash drops the new command. After a failed response slot 0
       stays allocated with nothing in flight, so the queue never becomes idle.
     - The select reads the slot table no earlier than the cycle after the one in
       which the FAULT is held in the port register, and no slot is allocated to the
       queue from that cycle on.
   * - Squash also clears a port register that offers its command (pipeline)
     - 8 cycles. ``cmd_valid`` falls while ``cmd_ready`` is low.
     - The squash spares an offering port register, and the dispatcher drops that
       command by its old epoch.
   * - Dispatcher accepts a command with the old epoch (pipeline)
     - 6 cycles. The command held in the port register reaches the dispatcher after
       its FAULT, out of ring order.
     - Dispatcher rule, already in the specification.
   * - Failed response leaves the epoch unchanged (messages)
     - 25 steps. After the failure and a re-enable, the next command carries the
       old epoch, the dispatcher drops it, its slot is never freed and the queue
       never becomes idle.
     - The epoch is toggled on failure too.
   * - Failed response keeps the mask's slots (messages)
     - 8 steps. The abandoned commands keep their slots.
     - The mask's slots are freed.
   * - Reissue reads the counter store whatever the saved flag (messages)
     - 12 steps. A command with no report of its own reads a counter entry that was
       never written.
     - Progress is 0 when the saved flag is clear.
   * - Restart set taken from the faulting command on (messages)
     - 10 steps. The younger of two commands faults, the older is left out of the
       set, and after a failed response it keeps its slot, out of ring order.
     - The restart point is the oldest command of the queue in flight.

Directed tests, each checked against the reference model:

* **FAULT in the pick cycle.** Queue ``q`` has one command in flight and a second
  descriptor landed. Time the FAULT for the first command so that it is taken in
  the cycle the lane picks the second. Answer the page request with failure,
  disable ``q`` and check that it becomes idle with ``FREE_SLOTS`` = 64. Repeat with
  success and check that both commands are reissued in ring order and complete.
* **Squash while the dispatcher stalls.** Hold ``cmd_ready`` low while a command of
  ``q`` is offered, then send FAULT for ``q``. ``cmd_valid`` and ``cmd_data`` must
  stay until ``cmd_ready`` rises. The held command carries the old epoch and is
  dropped, and the reissued commands follow it with the new epoch.
* **Failed response and re-enable.** Fail the page response of ``q``'s first fault,
  disable, wait for idle, enable and post 16 descriptors. Every new command carries
  the toggled epoch and gets its DONE, and ``FREE_SLOTS`` returns to 64.
* **Reissue with no report.** Run more than 8 commands of ``q``, then fault with two
  commands in flight, one with a PROGRESS and one without. The first resumes from
  its saved count, the second from 0.
* **Younger command faults first.** Two commands of ``q`` in flight, the older with a
  PROGRESS, FAULT on the younger. The older is reissued first with progress =
  count - saved, then the younger.
* **Three pages.** One command of 3 elements, each on its own unmapped page, with a
  PROGRESS after each element. The three reissues carry remaining counts of 3, 2
  and 1, and every element is done once.
* **Disable during a fault.** Disable ``q`` between its FAULT and the page response.
  The mask is still reissued after success and runs to DONE, and ``q`` becomes
  idle.

Rules decided for the specification
-----------------------------------

* Let cycle t be the one in which the FAULT is held in the progress port register.
  The pick stage may still allocate a slot to ``q`` in cycle t. From cycle t + 1 no
  slot is allocated to ``q``, and the select reads the slot table in cycle t + 1 or
  later, so its mask holds the slot allocated in cycle t. The registered result
  squashes the lane from cycle t + 2.
* A FAULT that arrives while ``q`` is still reissuing ends the reissue. The select
  runs again over every slot of ``q``, including those not yet reissued, whose
  saved counts stand.
* Reissue walks the ring indices from the restart point up to the first index never
  allocated, taking each index's slot from the mask. A queue's in-flight ring
  indices are contiguous, so the mask holds exactly those. Issue then goes on with
  new slots.
* The dispatcher may report PROGRESS with remaining 0 for a command that has
  finished but is not the oldest, and gives its DONE in ring order. A reissued
  command may therefore carry a remaining count of 0, and the dispatcher must
  accept it and answer DONE.
* A command that the dispatcher accepts in the cycle of its queue's FAULT is
  stopped with the others. With no report of its own it restarts from 0.
* A 1-bit epoch is enough because each command port delivers in order. A command
  with the old epoch leaves the port before any reissued command, so it never
  meets a matching epoch after two toggles.
* After a failed response the freed commands no longer count as in flight, and the
  next DONE that ``q`` may give is for the first command issued after them. The
  specification must say whether ``C`` counts the freed commands. The models only
  need the ring-order check to skip them.
* Any report for ``q`` between its FAULT and the page response, and a second FAULT
  in that time, break the dispatcher's rules. The models treat them as errors and
  never reach them.

What the models leave out
-------------------------

* Full size: 64 queues, 64 slots, 8 in flight and 8 counter rows a queue are cut to
  2, 3, 2 and 2. Rings are 2 or 3 long and never wrap, so the select's comparison
  of ring indices modulo the ring size is not checked.
* In the pipeline model a FAULT cannot reach the engine while its queue is still
  reissuing, because the pick stage finishes a mask of 2 before the first reissued
  command reaches the dispatcher. The message model covers that case.
* One lane of three stages stands for the nine stations from the prefetch-buffer
  read to the port register. The lane queue, prefetch buffer, multipliers and bank
  conflicts are not modelled. Progress ports and the page-request port are always
  ready.
* Fetch, AXI reads, the reorder buffer and doorbells are not modelled, so idle
  means no slot in flight only. R errors, out-of-order DONE, protocol-error drops,
  resets and the register block are left out.
* The dispatcher reports after every element. Work between boundaries is
  idempotent and is not modelled. Pages never become unmapped again.
* The liveness properties say that a drained state can always be reached, not that
  every fair schedule reaches it.

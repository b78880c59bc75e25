Urmia-CSE microarchitecture
===========================

The engine is built from seven units that meet in ``urmia_cse``. Every signal between
units is in the ``clk`` domain, synchronous to its rising edge, and every unit is reset
by ``core_reset`` (active high, synchronous), which the register block makes.
An event is a one-cycle pulse. A request with ``valid`` and ``ready`` (or ``grant``)
takes effect in the cycle in which both are 1. Unless stated, a unit drives its
outputs from registers, so a receiver can use them at once.

Queue state is spread over the units that need it every cycle.

.. list-table::
   :header-rows: 1

   * - State
     - Held in
     - Notes
   * - enable, error and its code, ring size, ``PROTOCOL_ERROR``
     - ``cse_regs``
     - ``queue_active`` is enable and not error
   * - ring base, PASID
     - ``cse_fetch``, queue-state SRAM
     - read port shared by fetch, the page request and APB read-back
   * - ``P``, ``F``, reads outstanding
     - ``cse_fetch``
     -
   * - reorder entries and their beats
     - ``cse_rob``
     -
   * - landed index ``W``, issue index ``I``
     - ``cse_lane`` of the queue
     - ``W`` counts descriptors written into the prefetch buffer
   * - slots (queue, ring index, saved flag), epoch, frozen, restart point
     - ``cse_fault``
     -
   * - ``C``, counter store
     - ``cse_progress``
     -

Unit boundaries
---------------

Queue control
~~~~~~~~~~~~~

* ``queue_start_valid`` and ``queue_start_id`` pulse when software enables an idle
  queue. Every unit then returns the queue's indices to 0.
* ``queue_active[q]`` is 1 while queue ``q`` may fetch and allocate new slots. An
  error event makes it 0 from the cycle after the event.
* ``order_error_valid``, ``page_error_valid`` and ``protocol_error_set`` are events
  into the register block.
* ``doorbell_busy`` is 1 from the cycle in which fetch takes a doorbell from the
  register block until the cycle after its burst stage has raised ``P`` or recorded
  an overflow. The register block starts no other access while it, or its own
  doorbell register, holds a doorbell.

Fetch pick
~~~~~~~~~~

Fetch picks in round-robin order among the queues that are active and have both
posted descriptors and room. A queue that still has an operation between its pick and
the write-back of its indices keeps its turn, and the pick waits for it, so a queue
never loses a whole round to its own previous burst.

The lanes share memory by what they hold. When the active queues of one lane hold
more than 32 descriptors more than another lane's, counted as fetched and not yet
completed, the first lane sits out the pick while the other has an eligible queue.
Turns alone let the shares drift where bursts are cut short at ring ends, and at one
beat a cycle the lane that fell behind never caught up. With a margin of four bursts
the lockstep figures are those of turns alone; with two they fell (1.827 to 1.788 for
eight queues).

Drain
~~~~~

The reorder buffer drains one beat per cycle, in allocation order, into the west
station (banks 0 to 3) or the east station (banks 4 to 7). ``drain_valid[s]`` is set
for one station at a time. ``drain_index`` is the even ring index of the beat and
``drain_halves`` says which of the two descriptors are written (bit 0 the even one,
bits 255:0). Beats of a queue that is not active, or with an error response, never
reach the drain. The prefetch buffer writes the two halves into banks
``drain_index mod 8`` and the next one, row ``4 q + (index mod 32) / 8``.

Landed descriptors
~~~~~~~~~~~~~~~~~~

``land_valid``, ``land_queue`` and ``land_count`` (1 or 2) pulse in the first cycle in
which a read of the written descriptors returns the new data. The owning lane raises
``W`` by ``land_count``.

Prefetch buffer reads
~~~~~~~~~~~~~~~~~~~~~

A lane asks for slot ``pfb_read_index`` (the ring index modulo 32) of
``pfb_read_queue`` and, with ``pfb_read_two``, the next slot too. The two lie in
different banks. The buffer grants in the same cycle, or refuses because a drain
write or another lane holds one of the banks. ``pfb_write_soon`` (from the reorder buffer, two cycles ahead, a
superset of the banks written) tells the lanes which banks the drain will write, so
that a lane's pick avoids them. Without
it about three reads in eight would be refused. ``pfb_read_valid`` comes straight
from a register, so a read granted in the first cycle of a freeze is dropped inside
the lane. ``pfb_read_data_valid`` marks the data two cycles after the grant, with the
first descriptor in bits 255:0.

The lanes take turns at the head of the buffer's read order, and each lane keeps a
copy of the turn. A read at the head is refused only by a drain write, which the pick
avoids. Outside its turn a lane asks for two descriptors only if its lane queue also
has room for two more in the next cycle, when it is at the head, so that a refused
pair does not turn that read into a single.

Slot allocation
~~~~~~~~~~~~~~~

A lane looks up the slot of (``alloc_queue``, ``alloc_index``) from a register. The
fault unit answers in the same cycle.

* If a valid slot holds that queue and index and is not being freed in that cycle,
  ``alloc_ready`` is 1 with that tag, ``alloc_reissue`` = 1 and ``alloc_saved`` = the
  slot's saved flag. The lane takes this answer whether or not ``alloc_valid`` is 1.
* Otherwise, if ``alloc_valid`` is 1 and the lane's entry of the free pool holds a
  slot, ``alloc_ready`` is 1 with that tag, which becomes valid for that queue and index with its saved flag
  clear. The pool holds ``NUM_LANES`` registered free slots, each offered to one lane
  in turn, so the answer rests on registers and the lookup alone.
* Otherwise ``alloc_ready`` is 0 and the lane asks again. A slot freed by DONE reaches
  the pool two cycles later, and when slots are scarce a lane can wait up to
  ``NUM_LANES - 1`` cycles for its turn.

The lane looks up from its decode register, one index a cycle, and gates
``alloc_valid`` in the same cycle by the freeze, the queue's activity, its epoch and
the squash. The fault unit's answer depends only on the queue and index, so its lookup
has about 300 ps of the cycle. A lane asks for a new slot only for an active queue
that is not frozen and only outside the reissue range, which ends at the reissue
limit: the larger of the limit it already had and its issue index when the queue was
rewound, so a second fault before the reissue ends keeps the rest of the range. An
index of the range whose slot the lookup does not find was freed by a DONE. The lane
skips it and counts it as issued, so the range still ends. A descriptor or command
whose tag a DONE frees is dropped from decode, the multiply and add stages and the
command register, and is not loaded into the port register.

Restart
~~~~~~~

* ``queue_frozen[q]`` is 1 from the cycle after a FAULT of ``q`` is taken until the
  cycle after its rewind, or after the error event of a failed response. While it is
  1, the lane neither reads nor allocates for ``q``, drops ``q``'s descriptors and
  commands as they reach any stage, and does not load a command of ``q`` into its
  port register.
* ``restart_valid[j]`` and ``restart_queue[j]`` are the registered result of the
  restart select, one copy for each lane. In that cycle lane ``j`` drops every
  command of the queue in every stage but a port register that offers it.
* ``rewind_valid``, ``rewind_queue`` and ``rewind_index`` pulse on a successful page
  response. The lane records its issue index as the reissue limit and sets it to
  ``rewind_index``. ``queue_epoch[q]`` toggles in the same cycle.

Counter store reads
~~~~~~~~~~~~~~~~~~~

For a reissue with the saved flag set, the lane reads entry (``q``, index mod 8).
``counter_read_ready`` accepts the read, and the remaining count comes with
``counter_read_data_valid`` exactly two cycles later.

Reports
~~~~~~~

The progress unit checks each report against ``slot_valid``, ``slot_queue`` and
``slot_index``, writes the counter store, and passes events to the fault unit:
``report_saved`` (PROGRESS or FAULT, after the write), ``report_done`` and
``report_fault`` with the page and access. ``report_fault`` comes from at most one
port in a cycle, because the page-request table has one write port, and
``report_page`` and ``report_access`` are valid only in that cycle.

Timing stages
-------------

Paths that crossed the die or ran too deep at placement were cut by registers that
add a cycle inside a unit but change nothing at the ports beyond the latencies that
the interface note gives.

* The restart select compares every slot with the picked queue and decodes the
  oldest ring index in one cycle, register to register, into ``select_index``.
  The picked queue is held in four equal registers, each feeding the compares
  of 16 slots, because one register could not drive all 64 in time.
* Slots, lanes and the lane queue keep the ring index modulo 32, because a queue's
  slots lie within 8 of its completion index.
* Fetch selects the picked queue's state into registers in a stage of its own
  before it sizes the burst.
* A FAULT's page passes a station near the page-request table and is written a
  cycle after the event.
* The lane's pick registers a cycle ahead whether a queue may read one or two more,
  and sees activity and the freeze a cycle late for reads only; decode drops a read
  that this lets through. The reissue flags are registered for both outcomes of the
  read that is out and the grant selects, so a refused read made again keeps its
  flag.
* Fetch adds up each lane's descriptors in flight over two cycles, eight queues a
  group in the first. A rewind and a queue start enter the lane through
  registers, and a slot taken at decode is booked two cycles later.
* ``FREE_SLOTS`` is added up over two cycles, and the register block takes one more
  cycle to look up a queue's state.

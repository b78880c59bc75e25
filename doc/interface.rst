Urmia-CSE interface
===================

Urmia-CSE serves 64 hardware queues. Software describes each queue's ring of 32-byte
descriptors over APB and rings a doorbell when it posts descriptors. The engine reads
the descriptors over its AXI4 read port, keeps up to 32 of each queue in its prefetch
buffer, and issues them as 256-bit commands on ``NUM_LANES`` command ports. The
dispatcher reports progress, completion and translation faults on four progress
ports. On a fault the engine sends a page request, waits for the response, and
reissues the queue's unfinished commands from their last reported boundary.

This note gives everything that is seen at the ports and registers. ``L`` stands for
``NUM_LANES`` (1 to 3, 2 as built). Times are in cycles of ``clk`` unless a clock is
named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk``
     - Core clock, 900 ps. Every port but APB is synchronous to its rising edge.
   * - ``rst_n``
     - Core reset, active low, asynchronous to ``clk``. Both edges are synchronised
       to ``clk`` in two stages before they act.
   * - ``pclk``
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``presetn``
     - APB reset, active low. Both edges are synchronised to ``pclk`` in two stages.
   * - ``test_mode``
     - 0 in operation. 1 in scan shift, where the reset synchronisers are bypassed.
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - Scan. ``scan_en`` must be 0 in operation. ``scan_out`` is 0 in the RTL.

The core domain is in reset from the second ``clk`` edge after ``rst_n`` is seen low
until the second ``clk`` edge after it is seen high, and the APB domain likewise on
``pclk``, where the release can come one ``pclk`` edge later because it also waits for
the core clock's view of ``presetn``. The edge that first samples the new level
counts as the first. At power-up both resets must be asserted together at least once,
for at least four ``pclk`` cycles, so that the crossings start from a known state.
While a domain is in reset, none of its ports accepts or offers a transfer:
``axi_arvalid``, ``axi_rready``, ``page_req_valid``, ``page_rsp_ready``, ``cmd_valid``
and ``prog_ready`` are 0 during a core reset, and ``apb_pready`` is 0 during an APB
reset. The link partners on the AXI, page and command ports share ``rst_n``, so no
response to a request made before a core reset arrives after it.

A core reset returns every queue to its reset state (disabled, no error, indices 0,
ring size 8, epoch 0), frees every in-flight slot, and forgets outstanding reads and
page requests. A core reset also clears ``PROTOCOL_ERROR``. Ring base and PASID are
held in SRAM and are undefined until software writes them. An APB reset clears only
the APB port's own state.

The APB side reaches the core through a register handshake and a doorbell FIFO. The
state of these crossings is cleared only while both domains are in reset together.
A reset of one domain alone leaves it alone, so an access or doorbell accepted before
that reset is carried out exactly once: at once if the core is running, or after the
core reset ends. When both resets overlap, the crossing state is cleared on both
sides, and neither domain leaves reset until both sides have cleared it. Both domains
leave reset at most 8 ``pclk`` cycles after the later of ``rst_n`` and ``presetn`` is
released.

In operation the crossings make no assumption on the ratio of the two clocks, and
either clock may stop. Accesses that need the core wait for ``clk``, and the core goes
on without ``pclk``. With ``clk`` slower than ``pclk`` doorbells can reach the FIFO
faster than the core takes them, and each is still carried out exactly once. The
reset timings above in ``pclk`` cycles hold for the ``clk`` period given in the table.

APB port
--------

The APB port is an APB3 completer with a 12-bit byte address and 32-bit data.
Accesses must be word aligned. ``apb_pslverr`` is valid in the cycle in which
``apb_pready`` is 1.

* An access that starts while the APB side sees the core in reset completes in its
  first access cycle with ``apb_pslverr`` = 1. A write then has no effect and a read
  returns 0. The APB side sees the start and the end of a core reset up to 3 ``pclk``
  cycles after the core domain does.
* A doorbell write is posted into the doorbell FIFO and completes in its first access
  cycle (two ``pclk`` cycles in all) unless the FIFO is full, in which case
  ``apb_pready`` stays 0 until there is room. The core takes a doorbell when fetch
  has room for it, so while the AR channel or a full reorder buffer holds fetch,
  doorbells and every access after them wait.
* Every other access is carried to the core through the register handshake and holds
  ``apb_pready`` at 0 until the core has performed it. It starts only after every
  earlier doorbell has been taken by the core and has raised ``P`` or been dropped,
  so APB order is kept.
* An access to an address not listed below completes with ``apb_pslverr`` = 1 and
  has no effect. A read returns 0. Address bits 1:0 are ignored.
* A write to a read-only register completes without error and has no effect.
* Bits not listed in the register tables read 0 and ignore writes.
* An access under way when the APB domain leaves reset is taken as starting in the
  first cycle after it.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x4353, [15:8] 0, [7:0] ``NUM_LANES``. Interface revision 1 sets
       [15:8] to 1 (section Interface revision 1).
   * - 0x004
     - ``FREE_SLOTS``
     - RO
     - [6:0] number of free in-flight slots, 64 when the engine is idle
   * - 0x008
     - ``IDLE_LO``
     - RO
     - bit ``q``: queue ``q`` (0 to 31) is idle
   * - 0x00C
     - ``IDLE_HI``
     - RO
     - bit ``q - 32``: queue ``q`` (32 to 63) is idle
   * - 0x010
     - ``PROTOCOL_ERROR``
     - RW1C
     - [0] a report named a free slot or came on the wrong port, [1] a page response
       named a queue with no request outstanding, [2] a report of kind 0. An event
       in the cycle of a clear sets the bit.

Queue registers
~~~~~~~~~~~~~~~

Queue ``q`` has eight registers at 0x800 + 32 ``q``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``RING_BASE_LO``
     - RW
     - [31:6] ring base address bits 31:6, [5:0] read as 0
   * - 0x04
     - ``RING_BASE_HI``
     - RW
     - ring base address bits 63:32
   * - 0x08
     - ``RING_CFG``
     - RW
     - [4:0] log2 of the ring size (3 to 16), [27:8] PASID
   * - 0x0C
     - ``DOORBELL``
     - WO
     - [16:0] number of descriptors posted (reads return 0)
   * - 0x10
     - ``QUEUE_CTRL``
     - RW
     - [0] enable
   * - 0x14
     - ``QUEUE_STATUS``
     - RO
     - [0] enabled, [1] idle, [2] error, [3] fault pending, from the FAULT until its
       page response, [7:4] error code
   * - 0x18
     - ``QUEUE_INDEX``
     - RO
     - [16:0] completion index
   * - 0x1C
     - reserved
     - RO
     - reads 0

Ring configuration
~~~~~~~~~~~~~~~~~~

* A ring holds 2\ :sup:`n` descriptors, n from 3 to 16. A write of ``RING_CFG`` with
  any other n completes with ``apb_pslverr`` = 1 and changes nothing.
* The ring base must be 64-byte aligned. Descriptor ``i`` lies at base + 32 ``i``.
* ``RING_BASE_LO``, ``RING_BASE_HI`` and ``RING_CFG`` can be written only while the
  queue is disabled. A write while it is enabled completes with ``apb_pslverr`` = 1
  and changes nothing. Software must write all three before the first enable.

Indices
~~~~~~~

Each queue keeps four 17-bit ring indices that count descriptors modulo 2\ :sup:`17`:
the posted index ``P`` (raised by doorbells), the fetch index ``F`` (descriptors
requested from memory), the issue index ``I`` (commands issued) and the completion
index ``C`` (commands done). Descriptor ``i`` of the ring is index ``i`` modulo the
ring size. Always ``C <= I <= F <= P``, ``F - C <= 32`` and ``I - C <= 8``.

Doorbells
~~~~~~~~~

A doorbell write of ``n`` raises ``P`` by ``n``.

* ``n`` = 0 has no effect.
* A doorbell that would make ``P - C`` larger than the ring size is dropped and puts
  the queue in error with code 4 (overflow).
* A doorbell to a disabled queue, or to a queue in error, is dropped without an
  overflow check.
* A doorbell and a fetch decision of the same queue in one cycle: the fetch sees the
  old ``P``. The new descriptors are fetched later.

Enable and disable
~~~~~~~~~~~~~~~~~~

A queue is idle when it has no read outstanding and no in-flight slot. A read counts
as outstanding until its beats leave the reorder buffer, which drains in request
order, and an R error takes effect when its beat leaves. ``QUEUE_CTRL`` behaves as
follows.

.. list-table::
   :header-rows: 1

   * - Write
     - Queue state
     - Outcome
   * - 1
     - disabled and idle
     - enabled; ``P``, ``F``, ``I`` and ``C`` set to 0; error cleared
   * - 1
     - enabled
     - no change
   * - 1
     - disabled, not idle
     - ``apb_pslverr`` = 1, no change
   * - 0
     - any
     - disabled

Disable and error stop only fetch and the allocation of new slots. Commands that
already hold a slot run to completion: they are still issued, or reissued after a
fault, and their reports are handled as usual. Descriptors fetched but not issued
stay unused. Beats of a disabled queue, or a queue in error, are dropped as they leave
the reorder buffer. The queue becomes idle once its reads have left the reorder buffer
and its slots are free, and only then can it be enabled again, with a new ring if
software has changed it.

Errors
~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Cause
   * - 1
     - an R beat for the queue with ``RRESP`` other than OKAY; the beat's descriptors
       are dropped
   * - 2
     - a DONE that does not name the queue's oldest in-flight command (ring index
       ``C``); the slot is freed all the same and ``C`` is not raised
   * - 3
     - a failed page response
   * - 4
     - doorbell overflow

A queue in error behaves as a disabled queue for fetch and allocation. Its enable bit
stays as software wrote it, so the ring registers stay locked and software recovers
the queue by writing 0 and then 1 to ``QUEUE_CTRL`` once it is idle. The first error's
code is kept until the queue is enabled again, and of two errors in the same cycle the
lower code is kept. Errors of codes 1 to 3 are recorded for a disabled queue too.

Descriptors
-----------

A descriptor is 32 bytes, little endian.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 7
     - source base address
   * - 8 to 15
     - destination base address
   * - 16 to 19
     - source stride in bytes
   * - 20 to 23
     - destination stride in bytes
   * - 24 to 27
     - element count
   * - 28
     - opcode
   * - 29
     - flags
   * - 30 to 31
     - reserved, ignored

AXI4 read port
--------------

Every read request is an INCR burst of 64-byte beats: ``axi_arsize`` = 6,
``axi_arburst`` = 1 and ``axi_arlen`` from 0 to 3. ``axi_araddr`` is 64-byte aligned
and ``axi_aruser`` carries the queue's PASID. A beat holds ring indices ``2k`` (data
bits 255:0) and ``2k + 1`` (bits 511:256). A burst is cut at the ring's end and at
every 4 KB boundary, so no burst wraps the ring or crosses 4 KB. A burst may include
an index that was not requested (the even one before the first index, or the odd one
after the last). The engine never writes such a half into the prefetch buffer.

``axi_arid`` is the burst's first reorder-buffer entry. A burst of ``n`` beats holds
entries ``arid`` to ``arid + n - 1`` modulo 128, so at most 128 beats are outstanding
and no two outstanding bursts share an ID. R beats of different IDs may interleave.
``axi_rlast`` is not checked. ``axi_rready`` is 1 whenever the core is out of reset.
An R beat with ``axi_rresp`` other than 0 puts its queue in error.

The engine raises ``F`` when it issues a burst. A descriptor counts as landed when its
beat has been written into the prefetch buffer, in ring order.

Command ports
-------------

Lane ``j`` serves the queues with ``q mod L = j``, and port ``j`` carries its
commands on ``cmd_data[256 j + 255 : 256 j]``. ``cmd_valid[j]`` stays 1 and
``cmd_data`` stays stable until ``cmd_ready[j]`` is 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - queue
   * - 11:6
     - tag (in-flight slot)
   * - 12
     - queue epoch
   * - 20:13
     - opcode
   * - 28:21
     - flags
   * - 92:29
     - source resume address
   * - 156:93
     - destination resume address
   * - 188:157
     - remaining element count
   * - 220:189
     - source stride
   * - 252:221
     - destination stride
   * - 255:253
     - zero, but for bit 253 in interface revision 1 (section Interface revision 1)

A new command has progress 0. A reissued command has progress ``count - saved`` when
its slot's saved flag is set and 0 when it is clear, where ``saved`` is the last
remaining count reported for it. The resume addresses are base + progress x stride
(modulo 2\ :sup:`64`, stride and progress taken unsigned), and the remaining count is
``count - progress``.

A queue's commands are issued in ring order, each with a free slot as its tag. A
queue has at most 8 commands in flight, and the engine has 64 slots.

Progress ports
--------------

Port ``p`` (``prog_data[96 p + 95 : 96 p]``) carries every report for the queues with
``q mod 4 = p``, in order. ``prog_ready[p]`` may be 0 in any cycle, and the sender
must then hold the report.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - kind: 1 PROGRESS, 2 DONE, 3 FAULT
   * - 7:2
     - tag
   * - 39:8
     - remaining element count of the command
   * - 91:40
     - faulting page (virtual address bits 63:12), FAULT only
   * - 92
     - access: 0 source read, 1 destination write, FAULT only
   * - 95:93
     - ignored

* PROGRESS saves the remaining count for the tag's command and sets the slot's saved
  flag.
* DONE frees the slot and raises ``C``. The oldest in-flight command is the one at
  ring index ``C``. A DONE that does not name it puts the queue in error (code 2) and
  frees the slot without raising ``C``.
* FAULT means that the dispatcher has stopped every command of the queue at its last
  reported boundary and will drop every later command of the queue that carries the
  old epoch. The engine saves the count as PROGRESS does and freezes the queue.
* A report that names a slot that is free when the report is taken, or comes on the
  wrong port, is dropped and sets ``PROTOCOL_ERROR[0]``. A report of kind 0 is dropped and sets ``PROTOCOL_ERROR[2]``.

A report acts three cycles after it is taken at the pin, or four when its port took a
FAULT in the cycle before, since it then waits in the port register while the FAULT
is in the station (longer while that FAULT waits for its turn). A DONE frees its slot as it acts. A reissued command that reaches
the port register before then is offered with its mark and the freed tag, and a later
one is skipped.

The dispatcher must keep these rules: a queue's commands complete in ring order, no
report for a queue follows its FAULT until the queue's new epoch has been issued, and
a command with the new epoch is accepted.

Faults and restart
------------------

On a FAULT for queue ``q`` that acts in cycle ``t``:

1. The queue is frozen. From cycle ``t + 2`` no new command of ``q`` is offered, and
   one offered by then stays until it is accepted.
2. The restart select finds the oldest in-flight ring index of ``q`` and the set of
   ``q``'s slots in one cycle, at most one fault at a time. Faults of several queues
   wait, one per queue, and are taken in any order.
3. Every command of ``q`` inside the lane is dropped. The dispatcher drops a command
   that a port register already offers (``cmd_valid`` = 1) by its old epoch.
4. A page request goes out on the east port.

On a successful page response the queue's epoch is toggled, and every command of the
set is reissued in ring order from the restart point, with its old tag and the
progress given above. A member whose slot a DONE frees before its reissue reaches
the port is skipped, and no slot is allocated in its place. Issue then goes on as
usual. On a failed response the epoch is
toggled, the set's slots are freed and the queue enters error (code 3). ``C`` is not
raised for the freed commands, and no DONE for them is expected.

A FAULT taken at the pin in cycle ``c`` acts in ``c + 3`` (port register, station,
event), and a FAULT taken in ``c + 1`` on the same port acts in ``c + 5``. Either acts
later while another port's FAULT acts, since one FAULT acts per cycle.
``prog_ready`` of the port is 1 in ``c + 1`` and 0 from ``c + 2`` to ``c + 4``, or to
``c + 6`` after the second FAULT, and longer while another port's FAULT acts. The
timing of a fault from cycle ``t`` on:

* a slot may still be allocated to the queue in cycle ``t``;
* from ``t + 1`` no slot is allocated to it, and the restart select may read the slot
  table, so the set holds every slot allocated up to ``t``;
* commands of the queue are dropped inside the lane from ``t + 2`` at the latest.

A FAULT that arrives while the queue is still reissuing ends that reissue. The new
restart point is again the oldest command in flight. A reissued command may carry a
remaining count of 0, when its last report said that it was finished, and the
dispatcher must answer it with DONE. A command that the dispatcher accepts in the
cycle in which it raises the queue's FAULT is stopped with the others. One epoch bit
is enough because each command port delivers its commands in order.

Page ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Field
   * - ``page_req_data``
     - 5:0
     - queue
   * - ``page_req_data``
     - 25:6
     - PASID
   * - ``page_req_data``
     - 77:26
     - page (virtual address bits 63:12)
   * - ``page_req_data``
     - 78
     - access: 0 read, 1 write
   * - ``page_req_data``
     - 127:79
     - 0
   * - ``page_rsp_data``
     - 5:0
     - queue
   * - ``page_rsp_data``
     - 6
     - 1 success, 0 failure
   * - ``page_rsp_data``
     - 63:7
     - ignored

Both are valid/ready links. A queue has at most one page request outstanding.
Responses may come in any order. A response for a queue without a request
outstanding is dropped and sets ``PROTOCOL_ERROR[1]``.

Performance
-----------

Without contention, an R beat is written into the prefetch buffer at most 6 cycles
after it is taken, and a command is offered at most 9 cycles after its descriptor is
read from the prefetch buffer (5 and 7 as built). As built, an R beat reaches
``cmd_valid`` 15 cycles after it is taken, measured at the ports.

At L = 2 the engine issues two commands per cycle, one on each port, under these
conditions:

* memory returns one beat per cycle, and the first beat of each read at most 110
  cycles after its AR is taken, as seen at the port, or later only while R carries
  a beat in every cycle from then until that first beat;
* the dispatcher accepts a command in every cycle and reports its DONE at most 18
  cycles after accepting it;
* at least six queues of each lane are busy, and doorbells post at least 45
  descriptors on average, an even number each.

A prefetch slot is held from the read request to DONE, about 110 + 15 + 18 = 143
cycles at these limits, so one queue alone reaches about 32 / 143 = 0.22 descriptors
per cycle, and nine busy queues are needed for two per cycle. A reorder entry is held
from the AR to the drain of its beat in request order, at most the first-beat latency
and 7 cycles, and a burst waits for four free entries, so the 128 entries keep one
beat a cycle on the way with first beats of up to about 118 cycles. An in-flight slot is held
from the lane's pick stage to DONE, about 30 cycles, so 64 slots carry two per cycle.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Doorbell and fetch of one queue in the same cycle
     - The fetch uses the old ``P``.
   * - Drain write and lane read of one prefetch bank in the same cycle
     - The write goes ahead. The read is refused and tried again, so the lane
       never sees a half-written row.
   * - Two lanes reading one bank in the same cycle
     - One read goes ahead, in an order that is free. The other is tried again.
   * - PROGRESS or FAULT writing a counter entry, and a reissue reading it
     - The read sees the write. They cannot be in the same cycle, because the
       reissue follows the page response, which follows the FAULT.
   * - DONE and FAULT of one queue in the same cycle
     - Not possible, because both come on the queue's own port in order.
   * - FAULT and a command of the queue in each lane stage
     - Dropped in every stage but a port register that offers it (above).
   * - Disable and outstanding reads or slots
     - Reads return and are dropped. Slots run to DONE, through reissue if a fault
       is pending. The queue then becomes idle.
   * - Disable and a doorbell in flight in the FIFO
     - The outcome follows APB order: a doorbell written before the disable is
       applied first.
   * - APB access and a core reset
     - An access that the core has performed completes as usual. One that starts
       while the core is seen in reset completes with ``apb_pslverr`` = 1. One that is
       waiting in the handshake when the core reset begins is performed after it ends.
   * - APB access and an APB reset
     - The access in progress is abandoned by the APB side. If the core had already
       taken it, the core performs it once and its reply is discarded.

Interface revision 1
--------------------

Interface revision 1 marks reissued commands on the command ports. Apart from the
two changes below it is the same as revision 0, and the rest of this note holds for
both revisions. Revision 0 is the engine as first released, and revision 1 is the
same engine with this section applied. Software takes the revision from ``ID[15:8]``
in a read that completes without error and returns 0x4353 in [31:16]. A read that
completes with ``apb_pslverr`` = 1, for example during a core reset, returns 0 and
gives no revision.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x4353, [15:8] revision (1), [7:0] ``NUM_LANES``

.. list-table::
   :header-rows: 1

   * - Command bits
     - Field
   * - 253
     - reissue mark
   * - 255:254
     - 0

The mark of port ``j`` is ``cmd_data[256 j + 253]`` (``cmd_data[253]`` and
``cmd_data[509]`` at L = 2). It is 1 on every command of a restart set that is
reissued after a successful page response, and 0 on every new command. The restart
set is the set of the queue's slots that the restart select finds (Faults and
restart), so it holds every slot that the queue holds in the cycle in which the
FAULT acts, one allocated in that cycle included. A reissued command with a remaining count of 0 is marked too. Like the
other fields, the mark is stable while ``cmd_valid`` is 1.

Here a reissued command is one that the engine offers for a slot of a restart set
after the set's successful page response, whether or not that slot's command had
reached a port before, and a new command is any other.

The mark changes nothing else. Epoch, tag, resume addresses and remaining count are
as in revision 0, and so are the timings, the reports and the dispatcher's rules.
Commands of other queues, in the same lane or in another, are marked only if they
belong to a reissue of their own queue.

The mark does not replace the epoch for a stale command. A command of queue ``q``
that a port offers with the old epoch after ``q``'s FAULT has been taken stays
offered until it is accepted, as every command does, and keeps the mark of the issue
that it belongs to. This holds for a command already in the port register when the
FAULT is taken and for one that reaches it before the lane drops ``q``'s commands
(Faults and restart, from ``t + 2`` at the latest). Such a command can be accepted
after the page response, ahead of the reissue, with the mark it had, 0 if it was new. The dispatcher must
still drop it by its epoch, as in revision 0. Among the commands of ``q`` with the
current epoch, the mark alone tells a reissued command from a new one.

.. list-table::
   :header-rows: 1

   * - Case
     - Mark
   * - A command that a port register offers when its queue's FAULT acts
     - It stays offered unchanged, also after the page response, so it keeps the
       mark it had when first offered (0 if new, 1 if reissued). The dispatcher
       drops it by its old epoch. Its slot is in the restart set, and its reissue
       is marked 1.
   * - A command that the dispatcher accepts in the cycle in which it raises the
       queue's FAULT
     - Stopped with the others and reissued with mark 1.
   * - A slot allocated up to the acting cycle whose command had not yet been
       offered
     - The slot is in the restart set. Its command is dropped in the lane and
       first reaches the port in the reissue, with mark 1 and progress 0.
   * - A descriptor of the queue that had no slot by the acting cycle
     - Not in the restart set. It can be issued only after the reissue, as a new
       command with a free slot and mark 0.
   * - Commands issued after the reissue ends (ring indices beyond the set)
     - 0
   * - A failed page response
     - The response marks no command. A command that a port still offers keeps its
       mark (first row). The set's slots are freed, and once the queue is enabled
       again its commands are new (mark 0).
   * - A queue disabled or put in error while it is frozen
     - Its restart set is still reissued after a successful response, with mark 1,
       and runs to DONE. No new command follows.
   * - A later FAULT of the queue, during a reissue or after it
     - A FAULT during a reissue ends it. Commands already offered keep their marks,
       so those the reissue had offered carry 1. After that FAULT's successful
       response every command of the new set carries 1, whether it was new,
       reissued before or still waiting for its reissue.
   * - A core reset
     - Marks are forgotten with the slots, and every command after the reset is new
       (mark 0). An APB reset alone does not affect them.

Whether a slot was allocated before the FAULT acted cannot be seen at the ports for
a command that had not yet been offered. A testbench that does not track slot
allocation can check the following instead, with each command's ring index taken
from the order in which the queue's commands are first offered. After a successful
page response for queue ``q``, and up to the cycle in which the next FAULT of ``q``
is taken at its pin, the commands of ``q`` with the new epoch come in ring order, the
marked ones first. Unless a later FAULT ends the reissue, the marked ones start at
the restart point and include every ring index of ``q`` that was offered before the
cycle in which the FAULT was taken and has had no DONE, so a command offered again
for such a ring index is always marked.

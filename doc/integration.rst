Urmia-CSE integration notes
===========================

Urmia-CSE is placed once in each compute quadrant. These notes give what the
quadrant and its link partners must provide for the block to meet its targets.

Link partners and resets
------------------------

* The NoC router on the north edge, the translation agent on the east edge and the
  dispatcher on the south edge share ``rst_n`` with the block. No response to a
  request made before a core reset may arrive after it.
* ``rst_n`` and ``presetn`` may be asserted and released at any time, together or
  alone. Both edges are synchronised inside the block. Both domains are out of reset
  at most 8 ``pclk`` cycles after the later of the two is released.
* ``test_mode`` and ``scan_en`` are 0 in operation. They are static in each mode.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - External input and output delay
   * - ``axi_*``
     - north
     - ``clk``
     - 330 ps
   * - ``page_req_*``, ``page_rsp_*``
     - east
     - ``clk``
     - 495 ps
   * - ``cmd_*``, ``prog_*``
     - south
     - ``clk``
     - 450 ps
   * - ``apb_*``
     - west
     - ``pclk``
     - 4 ns
   * - ``scan_*``
     - west
     - 10 ns in ``shift``
     - 4 ns

Delays count from the mean arrival of the clock at the block's registers. Each port
is modelled with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.

Throughput conditions
---------------------

The block issues two descriptors per cycle at two lanes when the link partners keep
the conditions of the interface note, section Performance:

* the memory system returns one beat per cycle, with the first beat of a read at most
  120 cycles after the request;
* the dispatcher accepts a command on each port in every cycle and reports its DONE
  at most 18 cycles later;
* software keeps at least six queues of each lane busy, with doorbells of at least 45
  descriptors on average, an even number each.

Power
-----

We assume that the quadrant's bumps are 16 um pads, 50 um apart for each rail, and
that each pad joins the block's M9 straps under it along its whole width. The block's
static IR drop is computed with feed points along its own M9 straps under each pad,
and once more with a single point a pad as the worst case. The block's M9 straps are
1.7 um wide at 5.4 um for each net, so a pad covers two or three of them. The block
is flat and takes the whole 3% drop budget. A hierarchy above it must share the
3% between the levels, since their drops add.

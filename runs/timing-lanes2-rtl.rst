timing-lanes2-rtl
=================

First pass of RTL changes at ``NUM_LANES`` = 2 to close the core clock after
placement, starting from the placement of `ci-lanes2`_ (the RTL as committed
then), with the committed synthesis script and flow. Both runs of this record
went through detailed placement in ``build/flow_timing``.

Starting point
--------------

`ci-lanes2`_ missed the clock by 384 ps with 1,800 failing endpoints. Grouped
by start and end unit, the worst paths were:

======================================================  ========  =========
Path                                                    WNS (ps)  Endpoints
======================================================  ========  =========
Lane decode register to the first multiplier register   -384      403
Select pick register to the restart index               -255      17
Fetch pick to the size stage                            -210      32
Lane per-queue counts to the read request               -190      166
Slot table to the slot pool and counts                  -134      59
Slot table to the completion indices                    -84       1,096
======================================================  ========  =========

The two port paths of `place-lanes2`_ were already gone in this RTL. No timed
path runs from ``rst_n`` or ``presetn`` to an output, and none from ``clk`` to
an APB output, because ``cse_handshake`` now copies the reply into a ``pclk``
register. The path from ``u_progress.report_tag`` to the page-request table
met with 45 ps to spare.

Changes
-------

* The ``test_mode`` select of each reset now sits in ``cse_reset_bypass``,
  whose ``test_mode`` term is a kit AND2, so the case analysis always meets a
  kept gate whatever synthesis makes of the rest.
* Slots, lanes and the lane queue keep the ring index mod 32
  (``WINDOW_BITS``). A queue's slots lie within 8 of its completion index C,
  so the progress unit compares five bits and raises C by one, and the
  restart select keeps one upper bit in place of thirteen.
* The resume address is built from radix-4 digits of the progress, with the
  base as one more row, in two stages: five compressor levels, then one level
  and a 64-bit sum. Constant columns get no register.
* The restart select registers the presence of the queue's ring positions.
  The oldest index is formed from them in the next cycle, as it is written
  into the page-request table, so the compare of all 64 slots keeps one cycle.
* The slot pool holds tags only, and refills from the lowest and the highest
  free slot found side by side.
* Fetch picks its round-robin winner by a prefix OR, and the overflow sum of a
  doorbell moved to the size stage.
* The lane registers its reissue flags, gates the multipliers by the counted
  flag in place of clearing the progress at decode, and steers the port
  register from two copies of ``command_valid``.
* The progress unit passes the report's queue with the event, so the fault
  unit no longer looks it up. ``FREE_SLOTS`` is added up over two cycles, the
  reorder buffer returns entries a cycle after the drain, and the register
  block selects a queue's state in a cycle of its own.

Results
-------

=====================================  ============  ============  ============
Figure                                 ci-lanes2     First pass    Second pass
=====================================  ============  ============  ============
Synthesized cells                      132,818       114,058       117,316
Registers                              27,077        24,733        24,776
Placed cells, taps and memories apart  157,713       135,024       138,795
Standard-cell area (um2)               22,458        19,864        20,142
SLVT after placement                   12.0%         13.8%         14.4%
WNS (ps)                               -384          -144          -191
TNS (ps)                               -124,091      -6,389        -10,125
Failing endpoints                      1,800         211           279
=====================================  ============  ============  ============

The first pass removed 18,760 synthesized cells. The narrower indices and the
multipliers account for part of it, and synthesis, with the clock now in reach,
no longer built for speed everywhere (`timing-lanes2`_ gives the count by unit
for the final RTL). Its worst path was the rewind's state lookup
inside the lane (-144 ps). The second pass added the lane stations for the
rewind and the banks written next, the table lookup for the allocation counts
and the restart select split. Its worst path, the 64-bit sum of a resume
address, was 191 ps late, while synthesis had counted it as met. That path
came back in most later runs (`timing-lanes2-aim`_).

Both passes kept every run of the bench and the latency bounds: 5 edges from
an R beat to the bank write and 7 from a prefetch read to ``cmd_valid``.

Not checked: hold, clock tree, routing and the shift mode's timing.

.. _ci-lanes2: ci-lanes2.rst
.. _place-lanes2: place-lanes2.rst
.. _timing-lanes2-aim: timing-lanes2-aim.rst
.. _timing-lanes2: timing-lanes2.rst

timing-lanes2
=============

The RTL at ``NUM_LANES`` = 2 after the timing passes, synthesized with the
committed script and placed with the committed flow in ``build/flow_timing``.
It meets the core clock after placement to within 12 ps, on three endpoints.
`timing-lanes2-rtl`_ gives the first passes and `timing-lanes2-aim`_ how far
the worst slack moved between them.

Changes after the first passes
------------------------------

* Progress: the slot table is read while a report waits in the port register,
  and the station keeps the slot's queue and index. A slot in use keeps both
  until it is freed, so the station only checks that it is still in use. The
  completion indices went from -93 ps on 1,067 endpoints (third pass) to
  +38 ps. A report that names a free slot in the port register stays refused
  even if the slot is allocated in the next cycle.
* Fault: the page of a FAULT goes through a station near the page-request
  table and is written a cycle after the event. The path from the progress
  unit had reached -50 ps. The request reads the page two cycles later at the
  earliest, and no FAULT timing at the ports moves.
* Lane pick: whether a queue may read one or two more is registered a cycle
  ahead, counting a read that is out as granted, with activity and the freeze
  seen a cycle late. A read that this lets through for a queue that has just
  stopped or frozen is dropped at decode, which checks both in the cycle
  itself. The rewind's exclusion is a registered one-hot, a restart needs
  none because its queue is frozen, and room in the lane queue gates the
  request and not each queue.
* Lane inputs from across the die: the reorder buffer marks the banks written
  two cycles ahead, and each lane registers them. A rewind selects the queue's
  counts into registers as it enters the lane, a queue start clears the
  indices a cycle late, and a slot taken at decode is booked two cycles later.
* Fetch: a gather stage between pick and size selects the picked queue's state
  into registers, and the burst is sized from them in the next cycle. The
  burst limits had failed in every pass, by up to 151 ps.
* Smaller ones: the 64-bit sum of the resume address is written as a prefix
  tree, the reorder buffer selects the drained entry by its one-hot pointer,
  and the page-request sender picks the next queue by compare and tree.

Results
-------

=====================================  ==============  ==============
Figure                                 ci-lanes2       timing-lanes2
=====================================  ==============  ==============
Synthesized cells                      132,818         115,616
Registers                              27,077          25,101
Placed cells, taps and memories apart  157,713         135,094
Standard-cell area (um2)               22,458          20,027
Utilisation, cells and memories        62.8%           62.4%
RVT after placement                    74.1%           68.0%
LVT after placement                    13.8%           19.3%
SLVT after placement                   12.0%           12.7%
WNS, all groups (ps)                   -384            -11.5
TNS, all groups (ps)                   -124,091        -25.5
Failing endpoints                      1,800           3
=====================================  ==============  ==============

The three failing endpoints are in the read pick of the lanes, from the
delayed queue start (-11.5 ps), the registered banks written next (-9.1 ps)
and a read index (-5.0 ps). The resume addresses met by 15 ps, the multiply
stage by 19 ps, the restart select by 46 ps, the completion indices by 38 ps,
the page-request table by 96 ps and the burst limits by 86 ps. The output
ports gated by the core reset met by 24 ps (``prog_ready``) and more. No timed
path runs from ``rst_n`` or ``presetn`` to an output, or from ``clk`` to an
APB output, and ``pclk`` met by 1,508 ps. Of the 34,603 inverters, 16,260
follow a flop directly.

Each unit synthesized alone, without a clock, shows where the cells went:

===================  ===========  =============  ======
Unit                 ci-lanes2    timing-lanes2  Change
===================  ===========  =============  ======
Lane (each of two)   23,708       21,629         -2,079
In-flight and fault  19,991       14,454         -5,537
Progress             11,606       10,135         -1,471
Fetch                17,120       18,427         +1,307
Reorder buffer       19,264       19,245         -19
Prefetch buffer      8,771        8,691          -80
Register block       5,954        5,765          -189
===================  ===========  =============  ======

The fault unit lost its upper index bits, most of the restart select's columns,
the one-hot pool and the report's queue lookup. The lanes lost the multipliers'
second carry chain, a pipeline stage and their upper index bits. Fetch gained
the gather stage and a wider round-robin. The units sum to 10,147 fewer cells,
and the flat synthesis to 17,202 fewer, as it no longer builds for a clock out
of reach.

Checks on this RTL
------------------

==========================================  ===============  ===============
Check                                       ci-lanes2        timing-lanes2
==========================================  ===============  ===============
Bench, four-state simulator                 12 of 12         12 of 12
Bench, two-state simulator                  not run here     12 of 12
R beat to bank write (edges, bound 6)       5                5
Prefetch read to ``cmd_valid`` (bound 9)    8                7
Placed netlist equal to the RTL             passed           passed, 58 s
Workload, descriptors per cycle             2.000            2.000
Lockstep, all queues                        1.992            1.990
Lockstep, 8 queues                          1.733            1.757
Single queue                                0.194            0.193
Worst first-beat latency (cycles)           117              119
==========================================  ===============  ===============

Both columns of bench figures come from the same bench. The gather stage adds
a cycle to every fetch, which fits the small loss in the single queue and the
first-beat latency. The command path is a cycle shorter with the two-stage
multiply.

Not checked: hold, clock tree, routing and the shift mode's timing. The
margin is thin, as small RTL changes moved the worst path by 100 ps between
passes (`timing-lanes2-aim`_). The synthesized count is still above the
110,000 cells that sign-off fits on this machine.

.. _timing-lanes2-rtl: timing-lanes2-rtl.rst
.. _timing-lanes2-aim: timing-lanes2-aim.rst

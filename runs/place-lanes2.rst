place-lanes2
============

First synthesis and placement of the whole design at ``NUM_LANES`` = 2, on
the plan's floorplan, through detailed placement. It was run to count cells
for the choice of ``NUM_LANES`` and to see where timing stands. The RTL was a
copy of ``rtl/`` taken while the units were still being written, so the
figures will move.

Results
-------

=====================================  ================================
Synthesized cells                      127,060 (27,187 flops)
Placed cells, taps and memories apart  151,707
Taps and endcaps                       11,212
Memory inputs, hold buffers to come    4,504, about 22,500
Standard-cell area                     21,627 um2
Utilisation, cells and memories        62.4% of 77,544 um2
Flavours after placement               RVT 86.2%, LVT 8.7%, SLVT 5.1%
Scan chains                            15 of 1,801 or 1,802, one of 153
WNS, all groups                        -3,289 ps
WNS, clk                               -1,185 ps
=====================================  ================================

Synthesis reported that the core clock was out of reach by 338 ps by its own
estimate, and the APB clock by 3,249 ps. In that case it aims at the period it
can reach, so other paths may miss by as much as the worst. The worst path
after placement ran from ``presetn`` through six gates to ``apb_pslverr``, at
-3,289 ps against the 0.9 ns reset bound less the 4 ns output budget. The
synthesis notes and the path are kept in ``tools/logs/place-lanes2.txt``.

Diagnosis
---------

Two structures put a port path under a 0.9 ns bound, into which the 4 ns
output budget can never fit:

* The ``test_mode`` bypass of the reset synchronisers is merged into the APB
  reply logic. With ``test_mode`` at 0 the reset no longer reaches
  ``apb_pslverr``, but the timer cuts an arc only at the gate whose other
  input is constant, and here the multiplexer has dissolved into larger gates.
  A one-gate test confirmed that the timer cuts the arc when the gate stands
  alone. The reset bound covered every path from the reset ports, so this
  false path fell under it.
* ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` are driven from the
  core-clock register ``u_regs.u_handshake.reply_held`` through a gate or
  two, so these are clk-to-pclk crossings that end at ports.

Because synthesis aims at the worst path and lets the others miss by as much,
these paths also cost the core clock. The worst clk path, from
``u_progress.report_tag`` to the write data of the page-request table, has 56
stages and crosses the die from the progress unit to the north-east corner.

The synthesized count is 1.6 times the specification's 80,000 and the
placed count 1.9 times, before any hold buffer. 17,413 of the 25,594
inverters sit right after a flop, because every flop that may be made a scan
flop has QN only and the netlist must keep each register's polarity.

Fix
---

We first bound the resets only up to the D pins of the synchronisers' first
stages, so that their other paths were timed from an input delay of 0. The
rerun lost the reset path, and the worst path became the second structure,
from ``u_regs.u_handshake.reply_held[32]`` through two gates to
``apb_pslverr``, at -3,201 ps.

=======================  ============  ==========================
Figure                   Bound to all  Bound to the synchronisers
=======================  ============  ==========================
Synthesized cells        127,060       126,979
Placed cells             151,707       152,322
WNS, all groups (ps)     -3,289        -3,201
WNS, clk (ps)            -1,185        -1,184
TNS, all groups (ps)     -1,403,790    -1,532,336
=======================  ============  ==========================

Sign-off's early check refused that form, because a reset then has timed
paths that no bound covers, with hold cut::

    FAIL  constrained  fail port_hold: 4 ports are timed against a clock for
          setup, with hold cut (give an asynchronous one a set_max_delay):
          axi_rready, page_rsp_ready, presetn, rst_n
    FAIL  sdc          fail input_delay/shift: presetn, rst_n: [0, 0] ns as
          written at SS (min at most 0, max at least 4)

The functional constraints went back to one bound on every path from the
reset ports, which leaves the merged multiplexer to the RTL. In shift mode the
resets are now held inactive by case analysis, as the tester holds them while
the chains shift, since the bypass otherwise puts them on every path to the
outputs. The early check then passed in both modes, with the port budgets
that the project adds for the ports outside the specification's modes::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed

Follow-up
---------

* RTL: register ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` in the
  ``pclk`` domain, and put the ``test_mode`` reset multiplexers behind a
  wrapper that instantiates a library gate, so that case analysis and the
  sign-off reset check see them. `place-lanes2-ports-cut`_ shows what the
  core clock gains once these paths are gone.
* The count exceeds what sign-off fits on this machine (about 110,000
  synthesized cells). ``NUM_LANES`` = 1 synthesized to 106,132 cells from the
  same RTL, so the lanes alone can't bring the count into range.

Not checked: hold, clock tree, routing and the shift mode's timing.

.. _place-lanes2-ports-cut: place-lanes2-ports-cut.rst

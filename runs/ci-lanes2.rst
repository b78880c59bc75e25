ci-lanes2
=========

The whole of ``.ci/run`` from a clean clone of the repository, at
``NUM_LANES`` = 2, on the RTL as committed, with an empty home folder,
``CI=true`` and ``CI_THREADS`` = 4. The clone also held the flow changes that
this record goes with: content stamps for every stage, the ``equiv`` target,
and ``equiv`` added to the ``ci`` target after ``place``. Every step passed in
24 minutes. A second run from a new clone, with the clock tree hooks added to
the flow's configuration, gave the same placement and passed every step in 23
minutes (equivalence 71 s, early check 912 s).

Steps
-----

===============  ========  ======  ================================================
Step             Time (s)  Result  Figures
===============  ========  ======  ================================================
signoff-ci       128       pass    design 14 of 14, bench 16 of 16, lock n/a
latency          1         pass    5 edges (bound 6), 8 edges (bound 9)
place            272       pass    synthesis 60, layout and reports 212
equiv            73        pass    proof in 72 s
early            942       pass    placement, exceptions, constrained, sdc
check-floorplan  8         pass    every item
self-test        11        pass    both checks fail on their bad inputs
Total            1,437     pass
===============  ========  ======  ================================================

The early check takes two thirds of the time. It times six cases (two modes
at three corners) on one thread each. With four threads the four cases at the
fast and typical corners ran first, in about 7.5 minutes, and the two at the
slow corner only then, in about 7 more. With six threads or more (``.ci/run``
sets 8 by default) all six run at once, which should take the step to about
9 minutes and the whole run to about 17.

The lock check was not applicable, because the clone has no lock folder
beside it. In a checkout next to the locked targets it compares them.

Placement
---------

=====================================  ================================
Synthesized cells                      132,818 (27,077 flops)
Placed cells, taps and memories apart  157,713
Standard-cell area                     22,458 um2
Utilisation, cells and memories        62.8% of 78,418 um2
Flavours after placement               RVT 74.1%, LVT 13.8%, SLVT 12.0%
Scan chains                            15 of 1,791 or 1,792, one of 186
WNS, clk                               -384 ps
TNS, all groups                        -124,091 ps
=====================================  ================================

The worst path runs in the second lane from ``decode_data`` through the
carry-save adders of the destination multiplier to ``carry_save_sum[35]``,
1,215 ps against 831 ps. Synthesis put the latest path from the core reset
synchroniser to ``page_req_valid`` and missed the clock by 61 ps by its own
estimate (``tools/logs/ci-lanes2.txt``).

Equivalence
-----------

The placed netlist, with its 16 chains stitched, was proved equal to the RTL
in 72 s, with the 32 memories compared at their pins and ``scan_en`` held at 0
(``tools/logs/ci-lanes2.txt``). A first trial read none of the synthesis
stages, because they name the memories as library cells that the checker
found nowhere, and it had no answer after 3 minutes. With the memories' box
modules appended to the stages the same netlist was proved in about 90 s.

We also tried the job once on a copy of the netlist with one ``AND2x2``
changed into an ``OR2x2``. It had no answer after 15 minutes, when we stopped
it. The job would have failed at its budget of 30 minutes, so a real
difference fails CI, but late and without a counterexample.

Early check
-----------

::

    PASS  placement    2 of 2 items passed, 58 s
    PASS  exceptions   3 of 3 items passed, 936 s
    PASS  constrained  19 of 19 items passed, 938 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          21 of 21 items passed, 940 s
    SIGNOFF PARTIAL urmia_cse (not signed off): 4 passed; not applicable: lock

No pending row is needed for the early check.

Stages by content
-----------------

After the run, the stamps were tried in the same clone:

* With every source file touched, ``make place`` did nothing (0.8 s).
* With a line added to ``flow/report_place.tcl``, only the DEF, the summary
  and the picture were redone (23 s).
* ``make place FLOW_THREADS=3`` redid the layout from its first step and left
  synthesis alone, whose netlist does not depend on the thread count. We
  stopped it in the floorplan.

Not checked: hold, clock tree, routing and the shift mode's timing. The
``ci`` target of the top Makefile in the repository does not list ``equiv``
yet.

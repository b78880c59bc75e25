signoff-lanes2
==============

The first whole sign-off run, on the final database of `route-lanes2`_ (RTL
of commit f3d0161, flow of commit d059189), in both modes at every corner.
It ran as ``signoff run signoff/urmia_cse.toml -j 3``. After 76
minutes the design rule check had finished 23 of its 161 windows with two
windows at a time, which would have taken about three more hours. The run was
stopped there, and the checks it had not reported ran again in two runs of
their own, side by side and with more workers: ``--only drc -j 9`` and the
rest with ``--only ... -j 4``. The crossing check, which failed in the whole
run on 186 unlisted crossings, ran once more on its own after they were
listed. Every check of the configuration has therefore run on the same
database, but not in one run.

Results
-------

=============  ======  ===============  ==================================================
Check          Run     Verdict          Figure or failing item
=============  ======  ===============  ==================================================
lock           whole   pass             2 of 2
size           whole   pass             2 of 2
design         whole   pass             14 of 14
structure      whole   pass             7 of 7, with 72 constant outputs and 72 unread
                                        inputs listed from the specification
placement      whole   pass             4 of 4
equiv          whole   pass             6 of 6
grid           whole   pass             7 of 7
lvs            whole   pass             7 of 7
crossings      whole   fail             186 crossings between pclk and clk unlisted
crossings      own     pass             7 of 7, after they were listed
rtl            whole   pass             7 of 7
bench          whole   pass             16 of 16
coverage       whole   pass             3 of 3
electrical     whole   pass             13 of 13
parasitics     whole   pass             3 of 3
slack          whole   pass             36 of 36
corners        whole   pass             11 of 11
macros         whole   pass             15 of 15
drc            own     fail (pending)   M6.W.2, 569 markers in 161 of 805 windows; 3 of
                                        4 items pass
routing        rest    pass             6 of 6: no router marker, open or short
power          rest    pass             4 of 4, 201.4 mW on the sustained workload (TT)
ir             rest    fail (pending)   VDD 10.86% (76.0 mV), VSS 7.98% (55.9 mV), both
                                        worst at the page-request table
gatesim        rest    pass             24 of 24
mutants        rest    open (pending)   23 of 30 over all modules, bar 26; control logic
                                        16 of 20 passes
clocks         rest    not finished     still running when the work stopped
sdc            rest    not finished     still running when the work stopped
constrained    rest    not finished     still running when the work stopped
exceptions     rest    not finished     still running when the work stopped
levels         rest    not finished     still running when the work stopped
goals          rest    not finished     still running when the work stopped
faults         rest    not finished     still running when the work stopped
record         rest    not finished     still running when the work stopped
antenna        whole   not applicable   the kit has no antenna rules
frozen         whole   not applicable   the configuration freezes nothing
rebuilt        whole   not applicable   no rebuilt view is listed
=============  ======  ===============  ==================================================

"whole" is the stopped run, "own" a run of that check alone, "rest" the run
of the remaining checks (``--only gatesim,mutants,routing,power,ir,clocks,sdc,
constrained,exceptions,levels,goals,faults,record -j 4``). The rest run's
timing audits of the functional and shift modes at SS had run for over 30
minutes when the work stopped, so its last eight checks have no verdict here.
The drc check ran the deck on 161 of the die's 805 windows, and 95,105 markers of 13 rules
that stock blocks also break were not judged. Its one failing rule is the
maximum vertical width of M6 (640 nm), broken at the via stacks that join the
M5 straps to the M8 straps: each stack's M6 pad is as tall as the 1.6 um M8
strap. Capping the rows of the M5 to M8 connection in ``flow/pdn.tcl`` keeps
the pads under 640 nm, and needs the layout and the run again. It is in
``signoff/pending``.

Lines from the runs, cut at 160 characters::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 107 s
    PASS  design       14 of 14 items passed, 155 s
    PASS  structure    7 of 7 items passed, 177 s
    PASS  placement    4 of 4 items passed, 248 s
    PASS  equiv        6 of 6 items passed, 597 s
    PASS  grid         7 of 7 items passed, 689 s
    PASS  lvs          7 of 7 items passed, 1218 s
    PASS  rtl          7 of 7 items passed, 2377 s
    PASS  bench        16 of 16 items passed, 2576 s
    PASS  coverage     3 of 3 items passed, 3089 s
    PASS  electrical   13 of 13 items passed, 3154 s
    PASS  parasitics   3 of 3 items passed, 3165 s
    PASS  slack        36 of 36 items passed, 3175 s
    PASS  corners      11 of 11 items passed, 3177 s
    PASS  macros       15 of 15 items passed, 3996 s
    PASS  crossings    7 of 7 items passed, 357 s
    FAIL  drc          3 of 4 items passed, 1580 s
            fail rule/M6.W.2: 569 of 'Max. vertical width of M6 : 640nm' at (142.86, 145.26) in urmia_cse, (148.26, 145.26) in urmia_cse, (143.05, 150.66) in urmia_
    PASS  power        4 of 4 items passed, 2775 s
    PASS  routing      6 of 6 items passed, 3533 s
    PASS  gatesim      24 of 24 items passed, 3828 s
    FAIL  ir           0 of 2 items passed, 3863 s
            fail drop/VDD: 10.855 % (at most 3), 76 mV at u_fault.g_table[1].u_sram.u_macro (222.188, 310.272)
            fail drop/VSS: 7.9839 % (at most 3), 55.9 mV at u_fault.g_table[1].u_sram.u_macro (222.188, 310.272)
    OPEN  mutants      1 of 2 items passed, 5120 s

Timing
------

Slack in ps from the timing check's own tables, extracted parasitics, 5% OCV,
``scan_en`` held at 0 in the functional mode:

=====  ======  =============  ============
Mode   Corner  Setup (worst)  Hold (worst)
=====  ======  =============  ============
func   SS      +25.0          +17.3
func   TT      +139.0         +9.9
func   FF      +195.0         +5.6
shift  SS      +556.3         +17.3
shift  TT      +672.3         +9.9
shift  FF      +735.3         +5.6
=====  ======  =============  ============

The worst hold end at FF is a scan input of a lane queue entry, reached from
the other lane's decode register along its chain.

The flow's own final report read setup +25.9 ps and hold +6.1 ps, within
1 ps of these figures.

Notes the checks printed
------------------------

* equiv and rtl compare with ``scan_en`` at 0 and leave the 16 scan outputs
  out. The rtl check rests 4 of its 80,658 compare points
  (``u_fault.free_quarter``) on 20,000 random cycles rather than a proof.
* lvs takes the three memories as black boxes from their LEF pins, and the
  kit has no LVS deck, so the GDS's metal and vias were traced to the cells'
  pins and no device was extracted.
* crossings searched only the functional mode, since the shift mode only
  shifts the chains, and leaves Gray coding and data stability to the bench.

.. _route-lanes2: route-lanes2.rst

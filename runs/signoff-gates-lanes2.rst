signoff-gates-lanes2
====================

The third whole sign-off run, on the final database of `gates-lanes2`_ (RTL of
commit f3d0161, flow of commit fcfac71, rebuilt from a clean build directory on
commit d52835e, whose routed netlist has the same checksum as fcfac71's), in
both modes at every corner. It ran alone as ``signoff run
signoff/urmia_cse.toml -j 8 --record`` from 11:34 to 14:42 (188 minutes), most
of them in the slow corner's timing audits of the two modes. It wrote
``runs/signoff.csv``, which is committed with this record.

Two earlier starts on the same layout gave no verdict: one was cut off with its
machine before the audits ended, and one erred in its rtl check when a second
sign-off run beside it took the machine's memory. Neither is counted here.

Results
-------

The verdict is SIGNOFF OPEN: 27 checks pass, mutants are open, and none fails.

=============  ===============  ==================================================
Check          Verdict          Figure or failing item
=============  ===============  ==================================================
lock           pass             2 of 2
size           pass             2 of 2
placement      pass             4 of 4
design         pass             14 of 14
structure      pass             7 of 7, with 72 constant outputs and 72 unread
                                inputs listed from the specification
bench          pass             16 of 16
grid           pass             7 of 7
crossings      pass             7 of 7
coverage       pass             3 of 3
lvs            pass             7 of 7 (metal and vias traced to the cells' pins)
equiv          pass             6 of 6 (``scan_en`` at 0)
parasitics     pass             3 of 3
electrical     pass             13 of 13
slack          pass             36 of 36: setup +40.8 ps (func, SS), hold +9.7 ps
                                (func, FF); shift mode setup +545.3 ps (SS), hold
                                +9.9 ps (FF)
corners        pass             11 of 11
macros         pass             15 of 15
rtl            pass             7 of 7; 4 of 80,658 compare points rest on
                                random simulation
gatesim        pass             24 of 24
power          pass             4 of 4: 269.8 mW on the sustained workload (TT),
                                218.7 mW of it in the memories
ir             pass             VDD 2.63% (18.4 mV) at the page-request table,
                                VSS 1.85% (12.9 mV) at a hold buffer in the north
                                band
drc            pass             3 of 3, on 161 of the die's 805 windows
mutants        open (pending)   25 of 30 over all modules, bar 26; control logic
                                18 of 20 passes
exceptions     pass             3 of 3
clocks         pass             16 of 16: port skew of clk 27.2 ps at SS, 21.0 at
                                TT, 16.5 at FF (at most 45); clock slew 32.9 ps
                                at TT (at most 60)
constrained    pass             19 of 19
sdc            pass             21 of 21
routing        pass             6 of 6: no router marker, open or short
goals          pass             1 of 1
record         not applicable   23 figures written to ``runs/signoff.csv``
levels         not applicable   no macro is a hardened block
faults         not applicable   no fault is listed
antenna        not applicable   the kit has no antenna rules
frozen         not applicable   the configuration freezes nothing
rebuilt        not applicable   no rebuilt view is listed
=============  ===============  ==================================================

The slack figures are those of ``runs/signoff.csv`` for the functional mode and
of the run's reports (``timing/shift/SS/setup.rpt``, ``timing/shift/FF/hold.rpt``)
for shift. The clocks check now passes: the port registers of the lanes no
longer sit behind delayed gates (`gates-lanes2`_), and none of the 1,752 clk port
registers lies more than 45 ps from the mean at any corner. The latest is a
prefetch bank's read register, 27.2 ps after the mean of 428.8 ps at SS.

The mutant check's five survivors over all modules are those of
``doc/testplan.rst``, section Mutants, and the row in ``signoff/pending`` gives
them. The drc check did not judge 88,321 markers of 14 rules that stock blocks
also break.

Before and after
----------------

==============================  ========================  ===================
Figure                          `signoff-grid-lanes2`_    This run
==============================  ========================  ===================
Setup, func SS                  +33.4 ps                  +40.8 ps
Hold, FF                        +5.4 ps                   +9.7 ps
Port skew of clk, SS            111.2 ps (fails)          27.2 ps
Static drop VDD, VSS            2.63%, 1.78%              2.63%, 1.85%
Power (with macro figures)      271.7 mW                  269.8 mW
Mutants, all modules            25 of 30                  25 of 30
Failed checks                   clocks, record            none
==============================  ========================  ===================

Lines from the run, cut at 160 characters::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 96 s
    PASS  placement    4 of 4 items passed, 147 s
    PASS  design       14 of 14 items passed, 151 s
    PASS  structure    7 of 7 items passed, 168 s
    PASS  bench        16 of 16 items passed, 170 s
    PASS  grid         7 of 7 items passed, 248 s
    PASS  crossings    7 of 7 items passed, 399 s
    PASS  coverage     3 of 3 items passed, 401 s
    PASS  lvs          7 of 7 items passed, 1372 s
    PASS  equiv        6 of 6 items passed, 1744 s
    PASS  electrical   13 of 13 items passed, 1754 s
    PASS  parasitics   3 of 3 items passed, 1759 s
    PASS  slack        36 of 36 items passed, 1769 s
    PASS  corners      11 of 11 items passed, 1770 s
    PASS  macros       15 of 15 items passed, 2462 s
    PASS  rtl          7 of 7 items passed, 2589 s
    PASS  gatesim      24 of 24 items passed, 2609 s
    PASS  power        4 of 4 items passed, 2731 s
    PASS  ir           2 of 2 items passed, 3264 s
    PASS  drc          3 of 3 items passed, 3765 s
    OPEN  mutants      1 of 2 items passed, 3955 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside); see /var/cache/urmia_cse/build/signoff/urmia_cse/mutants/mu
    PASS  exceptions   3 of 3 items passed, 10682 s
    PASS  clocks       16 of 16 items passed, 10684 s
    PASS  constrained  19 of 19 items passed, 10684 s
    PASS  sdc          21 of 21 items passed, 10687 s
    PASS  routing      6 of 6 items passed, 11254 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN urmia_cse (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. _gates-lanes2: gates-lanes2.rst
.. _signoff-grid-lanes2: signoff-grid-lanes2.rst

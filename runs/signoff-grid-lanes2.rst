signoff-grid-lanes2
===================

The second whole sign-off run, on the final database of `grid-lanes2`_ (RTL of
commit f3d0161, flow of commit 9a00ee9), in both modes at every corner. It
ran as ``signoff run signoff/urmia_cse.toml -j 8`` on commit d73e70e's
configuration, in one run. It took 190 minutes, most of them in the
slow corner's timing audits of the two modes, which ran side by side for
about two and a half hours each.

Results
-------

=============  ===============  ==================================================
Check          Verdict          Figure or failing item
=============  ===============  ==================================================
lock           pass             2 of 2
size           pass             2 of 2
placement      pass             4 of 4
structure      pass             7 of 7, with 72 constant outputs and 72 unread
                                inputs listed from the specification
design         pass             14 of 14
grid           pass             7 of 7
bench          pass             16 of 16
crossings      pass             7 of 7
coverage       pass             3 of 3
equiv          pass             6 of 6 (``scan_en`` at 0)
macros         pass             15 of 15
lvs            pass             7 of 7 (metal and vias traced to the cells' pins)
parasitics     pass             3 of 3
electrical     pass             13 of 13
slack          pass             36 of 36: setup +33.4 ps (func, SS), hold +5.4 ps
                                (FF), both modes
corners        pass             11 of 11
gatesim        pass             24 of 24
rtl            pass             7 of 7
power          pass             4 of 4, 271.7 mW on the sustained workload (TT)
ir             pass             VDD 2.63% (18.4 mV), VSS 1.78% (12.4 mV)
drc            pass             3 of 3, on 161 of the die's 805 windows
mutants        open (pending)   25 of 30 over all modules, bar 26; control logic
                                18 of 20 passes
clocks         fail (pending)   13 of 16: port skew of the lanes' port registers,
                                111 ps at SS, 78 at TT, 58 at FF (at most 45)
sdc            pass             21 of 21
constrained    pass             19 of 19
exceptions     pass             3 of 3
routing        pass             6 of 6: no router marker, open or short
goals          pass             1 of 1
record         error            ``runs/signoff.csv`` has no row for the block
levels         not applicable   no macro is a hardened block
faults         not applicable   no fault is listed
antenna        not applicable   the kit has no antenna rules
frozen         not applicable   the configuration freezes nothing
rebuilt        not applicable   no rebuilt view is listed
=============  ===============  ==================================================

The drc check ran the deck on 161 of the die's 805 windows, and 89,173
markers of 14 rules that stock blocks also break were not judged. M6.W.2,
which failed the first run with 569 markers, is clean. The mutant check's five
survivors over all modules are those of ``doc/testplan.rst``, and the row in
``signoff/pending`` gives them.

The clocks check fails on the skew of the port registers: 507 of the lanes'
1,752 command and port registers clock more than 45 ps from their mean, the
latest 111 ps after it at SS. These registers sit behind the lanes' command and
port clock gates, which the tree step delays by up to four buffers so that the
gates' enables meet setup (``runs/route-lanes2.rst``). The flow's own clock
report shows the same spread as the use of skew at those gates. The three rows
are now in ``signoff/pending``, listed after this run. The fix is to balance
the other port registers to the gated ones, or an enable that meets setup
without the buffers, which needs the RTL path from ``cmd_ready`` to the gates'
enables to be registered; both need the tree and the sign-off again.

The record check needs a row of the block's main figures in
``runs/signoff.csv``, which a run with ``--record`` writes, and none has been
made. It errs rather than fails, and the next whole run with ``--record`` makes
the file.

The single-point IR run of review finding R15 ran on the same database as
``signoff run signoff/urmia_cse.single.toml --only power,ir -j 4`` (32 min).
It fails its ir check, which is not part of the block's sign-off: VDD 4.22%
(29.6 mV) at the page-request table and VSS 3.14% (22.0 mV) at a memory clock
buffer in the north band (``doc/power.rst``).

Before and after
----------------

==============================  ===================  ===================
Figure                          `signoff-lanes2`_    This run
==============================  ===================  ===================
Setup, func SS                  +25.0 ps             +33.4 ps
Hold, FF                        +5.6 ps              +5.4 ps
DRC                             569 markers M6.W.2   none
Static drop VDD, VSS            10.86%, 7.98%        2.63%, 1.78%
Mutants, all modules            23 of 30             25 of 30
Power (with macro figures)      not comparable       271.7 mW
Checks without a verdict        8                    0
==============================  ===================  ===================

The first run's power of 201.4 mW left out the specification's macro figures,
which the total now holds (202.5 mW without them).

Lines from the run, cut at 160 characters::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 73 s
    PASS  placement    4 of 4 items passed, 96 s
    PASS  structure    7 of 7 items passed, 130 s
    PASS  design       14 of 14 items passed, 144 s
    PASS  grid         7 of 7 items passed, 168 s
    PASS  bench        16 of 16 items passed, 194 s
    PASS  crossings    7 of 7 items passed, 319 s
    PASS  coverage     3 of 3 items passed, 319 s
    PASS  equiv        6 of 6 items passed, 690 s
    PASS  macros       15 of 15 items passed, 1329 s
    PASS  lvs          7 of 7 items passed, 1398 s
    PASS  parasitics   3 of 3 items passed, 1701 s
    PASS  electrical   13 of 13 items passed, 1701 s
    PASS  slack        36 of 36 items passed, 1711 s
    PASS  corners      11 of 11 items passed, 1712 s
    PASS  gatesim      24 of 24 items passed, 1980 s
    PASS  rtl          7 of 7 items passed, 2167 s
    PASS  power        4 of 4 items passed, 2369 s
    PASS  ir           2 of 2 items passed, 3121 s
    PASS  drc          3 of 3 items passed, 3480 s
    OPEN  mutants      1 of 2 items passed, 3650 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside); see /var/cache/urmia_cse/build/signoff/urmia_cse/mutants/mu
    PASS  exceptions   3 of 3 items passed, 10662 s
    PASS  constrained  19 of 19 items passed, 10662 s
    FAIL  clocks       13 of 16 items passed, 10662 s
            fail port_skew/func/SS/clk: 0.1112 ns (at most 0.045), g_lane[1].u_lane.port_data[8]$_DFF_P_/CLK at 0.5321, mean 0.4209; 507 of 1752 port registers over
            fail port_skew/func/TT/clk: 0.078103 ns (at most 0.045), g_lane[1].u_lane.port_data[8]$_DFF_P_/CLK at 0.3818, mean 0.3037; 507 of 1752 port registers ov
            fail port_skew/func/FF/clk: 0.058348 ns (at most 0.045), g_lane[0].u_lane.port_data[25]$_DFF_P_/CLK at 0.2955, mean 0.2372; 482 of 1752 port registers o
    PASS  sdc          21 of 21 items passed, 10664 s
    PASS  routing      6 of 6 items passed, 11306 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for urmia_cse: run once with --record, and commit it
    SIGNOFF FAIL urmia_cse (not signed off): 26 passed; failed: clocks, record; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

.. _grid-lanes2: grid-lanes2.rst
.. _signoff-lanes2: signoff-lanes2.rst

signoff-gates-lanes2
====================

The third whole sign-off run, on the final database of `gates-lanes2`_ (RTL of
commit f3d0161, flow of commit fcfac71), in both modes at every corner. It
ran as ``signoff run signoff/urmia_cse.toml -j 8 --record`` on commit
fcfac71's configuration, in one run, with CI's clean build of the same commit
beside it for its first 45 minutes. CI's routed netlist has the same checksum
as the one judged here.

Results so far
--------------

This record was written while the run went on. The slow corner's timing
audits of the two modes, on which clocks, sdc, constrained and exceptions
wait, had not ended, nor had routing; goals and record come last.

=============  ===============  ==================================================
Check          Verdict          Figure or failing item
=============  ===============  ==================================================
lock           pass             2 of 2
design         pass             14 of 14
size           pass             2 of 2
placement      pass             4 of 4
bench          pass             16 of 16
structure      pass             7 of 7
grid           pass             7 of 7
coverage       pass             3 of 3
crossings      pass             7 of 7
equiv          pass             6 of 6 (``scan_en`` at 0)
lvs            pass             7 of 7
parasitics     pass             3 of 3
electrical     pass             13 of 13
slack          pass             36 of 36: setup +40.8 ps (func, SS), hold +9.7 ps
                                (func, FF); shift mode setup +545.3 ps, hold
                                +9.9 ps
corners        pass             11 of 11
power          pass             4 of 4
rtl            pass             7 of 7
macros         pass             15 of 15
gatesim        pass             24 of 24
ir             pass             VDD 2.63% (18.4 mV) at the page-request table,
                                VSS 1.85% (12.9 mV)
drc            pass             3 of 3
mutants        open (pending)   25 of 30 over all modules, bar 26; control logic
                                passes
=============  ===============  ==================================================

The slack figures are the worst paths of the run's own reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).

.. _gates-lanes2: gates-lanes2.rst

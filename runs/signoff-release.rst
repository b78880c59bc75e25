signoff-release
===============

``make signoff`` from a clean checkout of commit 48124b5 with an empty build
folder, the database of release 1.0. The recipe rebuilt the layout to GDS
(synthesis to GDS from 20:12 to 20:16 at eight threads), ran
every own check, and then ``signoff run signoff/urmia_cse.toml -j 8``. It
started at 20:12 and ended at 22:24. The sign-off command itself took 6,753 s.
The routed netlist and the final DEF have the same checksums as those of
`gates-lanes2`_ (MD5 ``23495424`` and ``9d96a1b6``), so the layout is that
run's.

Sign-off
--------

The verdict is SIGNOFF PASS::

    PASS  mutants      2 of 2 items passed, 2189 s
    PASS  exceptions   3 of 3 items passed, 6742 s
    PASS  clocks       16 of 16 items passed, 6743 s
    PASS  routing      6 of 6 items passed, 6753 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS urmia_cse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clean checkout, which sits
outside the folder that holds the locked files. ``signoff lock`` in the
working copy gives ``LOCK PASS`` with the limits file unchanged, and so does
the lock check of the release run (``doc/release.rst``).

=============  ========  ====================================================
Check          Verdict   Figure
=============  ========  ====================================================
slack          pass      36 of 36: setup +40.8 ps (func, SS), hold +9.7 ps
                         (func, FF); shift setup +545.3 ps (SS), hold +9.9 ps
                         (FF)
clocks         pass      16 of 16: clk port skew 27.2 ps at SS, 21.0 at TT,
                         16.5 at FF (at most 45); clock slew 32.9 ps at TT
ir             pass      VDD 2.63% (18.4 mV) at the page-request table, VSS
                         1.85% (12.9 mV) at a hold buffer in the north band
power          pass      269.8 mW on the sustained workload (TT), 218.7 mW of
                         it in the memories
mutants        pass      26 of 30 over all modules (86.7%), 18 of 20 in
                         control logic (90%)
bench          pass      16 of 16; 2.000 descriptors per cycle
coverage                      pass      3 of 3
drc            pass      3 of 3, on 161 of the die's 805 windows; 88,321
                         markers in 14 rules that stock blocks break too are
                         not judged
lvs            pass      7 of 7, wiring traced to the cells' pins
routing        pass      6 of 6: no router marker, open or short
goals          pass      2.000 descriptors per cycle; die 77,853 um2 (at most
                         77,860)
rtl            pass      7 of 7; 4 of 80,658 compare points rest on random
                         simulation
others         pass      size, placement, structure, grid, design, crossings,
                         equiv, electrical, parasitics, corners, macros,
                         gatesim, exceptions, constrained, sdc, record
=============  ========  ====================================================

Own checks
----------

Every own check passed except the timed scan flush, so the recipe ended with
``signoff: failed: scan-flush-timed``:

============================  ======================================================
Check                         Result
============================  ======================================================
equiv-final                   ``EQUIVALENCE PASS after 20 s``
latency                       5 cycles (at most 6), 7 cycles (at most 9)
four-state-reset              four seeds, no control output unknown after reset
restart-select-proof          proof passes
window-check                  12 of 12 runs with the slot window checker
coverage                      lines 99.8%, branches 99.3% (bar 90%)
scan-flush                    ``SCAN PASS chains=16 flops=25091 longest=1661``
scan-flush-timed              fail: 444 timing-check violations at SS, 119 at FF
targets                       SLVT 10.1%, restart select one stage with +61.0 ps,
                              every bus segment on its layers with positive slack
clock-report, power-sources   pass
============================  ======================================================

The timed flush shifts every chain correctly. Its violations are checks on the
functional ``D`` inputs of seven register-block flops, which shift deselects,
fed from ``pclk`` flops across a crossing that the shift constraints leave
untimed for hold (``tests/scan/README.rst``, section Timed flush). The views
check was added after this commit and ran on the same database afterwards:
the abstract's 1,936 pin shapes lie on their DEF pins, and the five timing
models agree with the routed netlist within 3.5 ps.

Not done
--------

* Global route still ends 10 tracks over its derated capacity.
* The timed scan flush fails as above.
* Twelve queues in lockstep give 1.990 descriptors per cycle.

.. _gates-lanes2: gates-lanes2.rst

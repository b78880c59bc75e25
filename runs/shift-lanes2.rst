shift-lanes2
============

The fix of shift-mode timing between ``clk`` and ``pclk`` for release 1.0.1,
on the final database of release 1.0 (routed netlist MD5 ``23495424``, DEF
``9d96a1b6``). The layout is unchanged: only the shift constraints and the
scan flush bench changed.

Cause
-----

The timed scan flush of release 1.0 failed with 444 timing-check rows at SS and
119 at FF, all on the functional ``D`` inputs of seven ``u_regs`` flops on
``clk`` fed from ``pclk`` flops. The bench drove both clocks in phase from one
waveform, and the ``clk`` tree reaches these flops a few hundred picoseconds
after the ``pclk`` tree reaches their drivers. The shift constraints kept
functional mode's hold exceptions between the two clocks, whose reason is that
the clocks are asynchronous. In shift the tester drives both, so that reason
does not hold, and the timer had not seen these paths.

Count
-----

``make scan-crossings`` timed every path between the clocks under the shift
constraints, one corner a session, with the release 1.0 database and SPEF.
Worst figures are at SS:

============================================  =========  ===========  ===========  ===============
Constraints                                   Endpoints  Worst setup  Worst hold   Failing hold
============================================  =========  ===========  ===========  ===============
Release 1.0, as written                       117        535.3 ps     not checked  not checked
Release 1.0, hold exceptions taken out        117        535.3 ps     -259.7 ps    77 (SS and FF)
``pclk`` 5 ns after ``clk``, no exception     117        4,387.9 ps   4,740.3 ps   0
The same with ``scan_en`` at 0 (capture)      117        4,387.9 ps   4,740.3 ps   0
============================================  =========  ===========  ===========  ===============

Twelve of the endpoints are synchronisers' first stages and 105 are scan flops.
The 77 failing endpoints are every path from ``pclk`` into ``clk``, up to
-227.2 ps on the scan flops and -259.7 ps on the first stages at SS, and -151.8
ps at FF.

Choice
------

Keeping the clocks in phase would have needed a hold repair under the shift
constraints on 77 endpoints, with up to 260 ps of delay each, in the repair
after the tree and after routing, and a new layout. Raising ``pclk`` half a
period after ``clk`` gives every path more than 4.3 ns on both sides with the
layout as it is, and works for capture as well. The shift constraints now
create ``pclk`` with the waveform ``{5000 10000}`` and keep no exception
between the clocks. The functional constraints are unchanged. The integration
notes (section Scan) give the tester timing as a requirement.

Results
-------

===============================  =====================  =====================
Figure                           Release 1.0            Release 1.0.1
===============================  =====================  =====================
Timed flush rows, SS             444                    0
Timed flush rows, FF             119                    0
Untimed flush                    ``SCAN PASS``          ``SCAN PASS``
Cells added                      \-                     0
Functional setup, hold           +40.8, +9.7 ps         +40.8, +9.7 ps
Shift setup, hold                +545.3, +9.9 ps        +1,277.5, +9.9 ps
Timing exceptions                15 (484 endpoints)     11 (250 endpoints)
===============================  =====================  =====================

The timed flush took 320 s at SS and 300 s at FF on four threads, and the same
in the clean-checkout sign-off. The figures of the release 1.0.1 column come
from ``signoff run --only timing --record`` on the same database, which renewed
the timing figures of ``runs/signoff.csv``, and from the clean-checkout
``make signoff`` of the release commit (``doc/release.rst``).

Shift setup now ends on the scan paths inside ``clk`` (+1,277.5 ps at SS),
because the paths between the clocks that bounded it at +545.3 ps have half a
period. Shift hold ends on the same path as before (+9.9 ps at FF). Every
timing check of the record run passed: slack 36 of 36, clocks 16 of 16,
constrained 19 of 19, exceptions 3 of 3 and sdc 21 of 21.

Clean-checkout sign-off
-----------------------

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--release`` of commit 2d88625 with
empty build and home folders passed every own check. Its sign-off step was
killed by the machine running out of memory at 06:54, ten minutes in, with
its checks up to then passing, while a partial run on the ECO configuration
and a CI run shared the machine. The same command then ran again in that
checkout on that build, from 07:02 to 09:13, and ended::

    SIGNOFF PASS urmia_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed, drc passed 3 of 3 and routing 6 of 6, and record
compared 25 figures with ``runs/signoff.csv``. The release note gives the
figures.

Release 1.2.1
=============

Release 1.2.1 is the RTL of release 1.2 on its layout with one slew ECO, and
the bench with one more part. The flow held ``scan_en`` at 0 from global
routing on, so no repair saw the slew of the scan-enable tree, where one INVx1
drove nine cells at 336 ps against 320 ps at SS. A stage on the routed
database, ahead of the fill cells, now frees the test inputs, repairs slew to
10% under the limit and routes again only the nets that it changed. On this
layout it resized that one inverter (``runs/slew-eco-lanes4.rst``). The bench
adds ``ring_offsets``, the sustained workload with ring bases inside their
pages, which fails on the RTL of release 1.1. The interface note's memory
condition for two commands per cycle allows a first beat after 110 cycles
while R carries a beat in every cycle until it comes.

Sign-off
--------

Release 1.2.1 is commit 86f2b61. In the working checkout beside the locked
files, ``make final FLOW_THREADS=8`` rebuilt the layout from synthesis (DEF
MD5 ``b8b0c792``), and a clean clone of 86f2b61 with an empty home folder
passed all fourteen CI steps in 37 minutes at eight threads with the same DEF.
The own checks ran one make call each and every one passed: equiv-final,
latency (5 and 7 cycles), four-state-reset, restart-select-proof,
window-check, coverage (lines 99.8%, branches 99.1%), scan-flush (16 chains,
25,308 flops), scan-flush-timed, targets (SLVT 17.5%, restart select
+45.5 ps), clock-report, power-sources, views-check, mark-mutants and
self-test. Those that read the layout ran on commit 83ccff3, whose layout has
the same DEF, and those that read the bench again on 86f2b61. The bench's
figures in the record were renewed by ``--only bench --record`` before the
run. The recipe's sign-off step, ``make signoff SIGNOFF_OWN_CHECKS=
FLOW_THREADS=8 SIGNOFF_ARGS=--release``, ran from 01:16 to 02:41, and its
last line is::

    SIGNOFF PASS urmia_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +56.1 ps (func, SS), hold +2.7 ps (func, FF), shift setup
+1,391.7 ps, clk port skew 20.1 ps, worst slew at SS 236 ps against 320 ps,
IR drop VDD 2.71% and VSS 1.87%, 270.9 mW, 1,691,291 um of wire and 0 router
violations, coverage lines 99.7% and branches 99.0%, mutants 27 of 30 over all
modules and 18 of 20 in control logic, gatesim 24 of 24, record 36 of 36, and
121,134 synthesised cells.

Open items
----------

* Twelve queues in lockstep give 1.993 descriptors per cycle against 2.0
  (review finding R1), and with ring bases inside their pages the lanes lose
  up to 11 lane-cycles in 30,000, which still reads 2.000.
* Global route ends 37 tracks over its derated capacity; detailed routing has
  no marker.
* IR drop with the bump array moved reaches 3.80% on this layout unless a pad
  of each rail feeds the north-east corner (measured after the release run,
  ``doc/power.rst``).
* The weaknesses listed in ``doc/status.rst``.

Release 1.2
===========

Release 1.2 of Urmia-CSE repairs the two cases that release 1.1 left open. A
restart-set member whose slot a DONE frees is skipped also when the last read of
its range was refused: the lane registers the reissue flags for both outcomes of
the read and the grant selects. Fetch shares memory between the lanes by the
descriptors they hold: a lane whose active queues hold more than 32 more than
another's sits out the pick while that lane has an eligible queue. The
Performance condition states first beats within 110 cycles of the AR, which
the 128 reorder entries cover. The bench adds ``freed_last``, ``lane_share``,
``page_ends``, ``sustained`` at three seeds and ``sustained_spread``, and the
flow buffers every data input and repairs slew after the route's hold ECO to
35% under the limit (``runs/repair-lanes4.rst``).

Sign-off
--------

Release 1.2 is commit feb6f5a. The commits after it change documents, the
record, a comment of the route stage (run again, it gave the same DEF) and the
coverage self-test's choice of run. In
the working checkout beside the locked files, ``make final FLOW_THREADS=8``
built the layout (DEF MD5 ``c9552997``), and a clean clone of feb6f5a rebuilt
the same DEF in CI. The own checks ran from the recipe's list, one make call
each, and every one passed: equiv-final, latency (5 and 7 cycles),
four-state-reset, restart-select-proof, window-check, coverage (lines 99.8%,
branches 99.1%), scan-flush (16 chains, 25,308 flops), scan-flush-timed,
targets (SLVT 17.5%, restart select +45.5 ps), clock-report, power-sources,
views-check, mark-mutants and self-test. The figures that the record holds
were renewed by a partial run with ``--record`` (bench, size, placement,
slack, power, parasitics, routing, exceptions, sdc, constrained) on the
layout before the last slew margin (DEF MD5 ``8af5b1cd``); it ended during
the release run, before that run's record check. The
recipe's sign-off step, ``make signoff SIGNOFF_OWN_CHECKS= FLOW_THREADS=8
SIGNOFF_ARGS=--release``, ran from 19:58 to 21:41, and its last line is::

    SIGNOFF FAIL urmia_cse (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, design, bench, coverage (lines 99.7%,
branches 99.0%), mutants (26 of 30 over all modules, 18 of 20 in control
logic), gatesim (24 of 24), size, equiv, rtl, structure, crossings,
placement, macros, grid, routing (0 violations), power (270.9 mW), ir (VDD
2.71%, VSS 1.87%), drc, lvs, corners, parasitics, slack (setup +56.1 ps at SS,
hold +2.7 ps at FF; shift +1,391.7 ps), clocks (clk port skew 20.1 ps), sdc,
constrained, exceptions, goals and record (32 of 32 figures). The
electrical check failed on slew at SS::

    fail slew/func/SS: 10 pins over; worst rebuffer23735/A 0.3359 ns (at most 0.32), rebuffer23737/A 0.3359 ns (at most 0.32)

The same ten pins fail in shift mode. They are the inputs of one net, driven
by an INVx1 that the flow's repair added. Release 1.2 is therefore not signed
off; an ECO on the routed database that sizes that driver is the next step.

Open items
----------

* The slew of that one net at SS.
* Twelve queues in lockstep give 1.993 descriptors per cycle against 2.0
  (review finding R1).
* Global route ends 37 tracks over its derated capacity; detailed routing has
  no marker.
* IR drop with the bump array moved was not measured again on this layout.
* The weaknesses listed in ``doc/status.rst``.

Release 1.1
===========

Release 1.1 of Urmia-CSE takes interface revision 1 (the reissue mark in
command bit 253 and the revision in ``ID``) into the RTL and repairs three
defects found at the ports: a register access that overtook a doorbell still
inside the core, a restart-set member whose slot a DONE freed before its
reissue, and lanes that lost cycles at two descriptors per cycle. The design
is laid out anew on the flow of release 1.0.1, with the counter store moved
so that its pin edges route (``runs/repair-lanes2.rst``). ECO 1 on the
release 1.0.1 database is not part of it.

Sign-off
--------

Release 1.1 is commit daa4f65, and the commits after it change only documents,
the layout pictures and the coverage self-test's choice of run. In a clean
checkout beside the locked files, with an empty build folder and an empty
home folder, ``make final FLOW_THREADS=8`` rebuilt the layout to GDS from 04:07
(DEF MD5 ``87a292e8``, the same as the working copy's). The own checks then ran
from the recipe's list, and the recipe's sign-off step, ``make signoff
SIGNOFF_OWN_CHECKS= FLOW_THREADS=8 SIGNOFF_ARGS=--release``, ran beside them
from 04:31 instead of after them, to fit the time. The own checks ran on commit
0a5bb10, which differs from daa4f65 only by the sign-off record, and every one
passed:

============================  ======================================================
Check                         Result
============================  ======================================================
equiv-final                   ``EQUIVALENCE PASS``
latency                       5 cycles (at most 6), 7 cycles (at most 9)
four-state-reset              four seeds, no control output unknown after reset
restart-select-proof          proof passes
window-check                  12 of 12 runs with the slot window and mark checkers
coverage                      lines 99.8%, branches 99.3% (bar 90%)
scan-flush                    ``SCAN PASS chains=16 flops=25168 longest=1666``
scan-flush-timed              0 timing-check violations at SS (312 s) and FF (300 s)
targets                       SLVT 11.1%, latency 5 and 7, restart select one stage
                              with +47.8 ps, every bus segment passing
clock-report, power-sources   pass (clk at SS: 24,989 registers, skew 58.2 ps)
views-check                   pass, 1,936 pin shapes of 1,855 pins, every model
                              within 3.5 ps
mark-mutants                  3 of 3 mutants caught
============================  ======================================================

The sign-off step ran from 04:31 to 06:14 (5,974 s for its longest check,
routing), and its last line is::

    SIGNOFF FAIL urmia_cse (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design passed: lock (2 of 2, the checkout beside the
locked files), design, bench, coverage (lines 99.7%, branches 99.0%), mutants
(26 of 30 over all modules, 18 of 20 in control logic), gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing (0 violations, 0
opens, 0 shorts), power (270.3 mW), ir (VDD 2.70%, VSS 1.79%), drc, lvs,
corners, parasitics, slack (setup +35.3 ps at SS, hold +9.5 ps at FF),
clocks (clk port skew 35.1 ps), electrical, sdc, constrained, exceptions and
goals. The record check failed on one of its 29 figures::

    fail wire_length_um: 1.6992e+06, recorded as 1.6632e+06 (within 3.33e+04)

Release 1.1 is therefore not signed off. The layout's wire length is 2.16%
longer than release 1.0.1's, and the partial run that renewed the record
before the release run left out the routing check, which gives that figure.
A routing-only run with ``--record`` on the same layout has since renewed it
(1,699,191 um, 16 minutes). A second release run, about 100 minutes, remains to
be done.

The record that this run compares with was renewed before it by a partial run
with ``--record`` on the same layout (bench, size, placement, slack, power and
parasitics), because sign-off refuses to write the record in a release run.
The figures of the exceptions and of the wire length are those of release
1.0.1's record.

Open items
----------

* Twelve queues in lockstep give 1.993 descriptors per cycle against 2.0
  (review finding R1).
* Global route ends 22 tracks over its derated capacity; detailed routing has
  no marker.
* IR drop with the bump array moved was not measured again on this layout.
* The weaknesses of the repairs listed in ``doc/status.rst``.

Release 1.0.1
=============

Release 1.0.1 of Urmia-CSE is commit 2d88625. It is release 1.0 with the shift
constraints and the scan flush bench raising ``pclk`` half a period after
``clk``, so that the paths between the two clocks are timed in shift, and with
the timing figures of ``runs/signoff.csv`` renewed for them
(``runs/shift-lanes2.rst``). The RTL, the bench, the functional constraints
and the flow are those of release 1.0, and so is the layout: the routed
netlist and the DEF have the MD5 ``23495424`` and ``9d96a1b6`` of release 1.0.

Sign-off
--------

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--release`` ran from a clean
checkout of commit 2d88625 with an empty build folder and an empty home
folder, from 05:59. It rebuilt the layout to GDS and ran every own check, and
every own check passed:

============================  ======================================================
Check                         Result
============================  ======================================================
equiv-final                   ``EQUIVALENCE PASS``
latency                       5 cycles (at most 6), 7 cycles (at most 9)
four-state-reset              four seeds, no control output unknown after reset
restart-select-proof          proof passes
window-check                  12 of 12 runs with the slot window checker
coverage                      lines 99.8%, branches 99.3% (bar 90%)
scan-flush                    ``SCAN PASS chains=16 flops=25091 longest=1661``
scan-flush-timed              ``SCAN PASS`` with 0 timing-check violations at SS
                              (539 s) and at FF (554 s)
targets, clock-report,        pass
power-sources
views-check                   pass, the shift timing models within 3.5 ps
============================  ======================================================

The recipe's sign-off step, ``signoff run signoff/urmia_cse.toml -j 8
--release``, was killed by the machine running out of memory at 06:54, 10
minutes in, when a partial sign-off run of the ECO configuration and a CI run
shared the machine with it. Its checks up to then had passed. The same command
then ran in the same checkout on the same build, with only a CI run beside it
for part of the time, from 07:02 to 09:13 (7,780 s),
and its last line is::

    SIGNOFF PASS urmia_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed (3 of 3): the checkout sits beside the folder that
holds the locked files. The figures equal those of release 1.0, because the
routed netlist and the DEF are the same (MD5 ``23495424`` and ``9d96a1b6``):
setup +40.8 ps (func, SS), hold +9.7 ps (func, FF), clk port skew 27.2 ps, the
static drop 2.63% (18.4 mV), 269.8 mW on the sustained workload, mutants 86.7%
over all modules and 90% in control logic, die 77,852.9 um2 and 118,613
synthesised cells. In shift, setup is now +1,277.5 ps at SS (+545.3 before)
and hold +9.9 ps at FF. The record check compared 25 figures with
``runs/signoff.csv`` and passed.

Release 1.0.1 is signed off: one clean-checkout run gave SIGNOFF PASS with the
release bars, and every own check passed.

Open items
----------

The open items of release 1.0 below stand, except the timed scan flush, which
passes. ECO 1, interface revision 1, is made on this release's database
(``runs/eco1-lanes2.rst``) and is not released.



Release 1.0
===========

Release 1.0 of Urmia-CSE is commit 48124b5. It holds the RTL frozen at commit
f3d0161, the testbench with its 12 runs, the constraints of both modes, the
flow that builds the layout to GDS, and the project's own checks. The commits
after it add the hand-off views, the IR cases with the bump array moved and
documents, and change neither the RTL, the bench, the constraints nor the flow
up to the final database.

Sign-off
--------

``make signoff`` ran from a clean checkout of commit 48124b5 with an empty
build folder (``runs/signoff-release.rst``). It rebuilt the layout to GDS, ran
every own check and then the whole sign-off command.

The verdict is SIGNOFF PASS: 28 checks pass, and lock, frozen, antenna,
rebuilt, levels and faults had nothing to judge. Setup is met by 40.8 ps (func,
SS) and hold by 9.7 ps (func, FF), the static drop is 2.63% on VDD and 1.85% on
VSS, and the mutant check catches 26 of 30 over all modules. Of the own checks
only the timed scan flush failed, so the recipe ended with
``signoff: failed: scan-flush-timed``.

``signoff run signoff/urmia_cse.toml --release -j 8`` ran on the same
database in the working copy at commit 1a839fb, whose RTL, bench, constraints
and flow are those of 48124b5 and whose build folder holds the identical
layout. It started at 22:29 and its last line is::

    SIGNOFF PASS urmia_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off command's release bars are met, but the project's rule for sign-off
asks for SIGNOFF PASS and every own check passing, and the timed scan flush
fails. Release 1.0 is therefore **not signed off**. A clean-checkout ``make
signoff`` of commit c82e715, the same RTL, bench, constraints and flow, gave the
same result: SIGNOFF PASS with 29 checks passed, then
``signoff: failed: scan-flush-timed`` with 444 rows at SS and 119 at FF.

Contents
--------

==========================  ================================================
Deliverable                 Where
==========================  ================================================
RTL                         ``rtl/``, files listed in ``design.json``
Specification               ``doc/interface.rst``
Testbench                   ``tb/``, runs in ``tb/tb.mk``
Constraints                 ``constraints/``
Flow                        ``flow/``, ``make final``
Hand-off views              ``make views``, described in ``doc/integration.rst``
Integration notes           ``doc/integration.rst``
Sign-off configuration      ``signoff/``
==========================  ================================================

The views are built into ``build/views`` and are not committed. Their figures
in the integration notes come from the final database of the flow at commit
48124b5, whose routed netlist and DEF are identical to those that the
clean-checkout sign-off judged.

Open items
----------

* Global route ends 10 tracks over its derated capacity; detailed routing has
  no marker (``runs/grt-lanes2-clear.rst``).
* Twelve queues in lockstep give 1.990 descriptors per cycle against 2.0
  (``doc/design_review.rst``, section Lockstep throughput).
* The timed scan flush fails with 444 timing-check violations at SS and 119 at
  FF on functional inputs that shift deselects (``tests/scan/README.rst``).
* With the bump array moved, the static drop reaches 3.12% (half a pitch in x)
  and 3.68% (worst offset) unless each rail has a pad at the north-east corner,
  and 4.22% with one point a pad (``doc/power.rst``).
* 118,613 synthesised cells against the estimate of 80,000.
* The memories have typical views only, so every timing, power and IR figure
  that rests on them is an estimate.

Each is in ``signoff/pending`` or ``doc/status.rst`` with its cause.

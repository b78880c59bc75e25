Repair of the reissue flags and lane share, with its bench parts, two lanes
===========================================================================

The repair recorded in ``repair-lanes3.rst`` (commit 074b710) returns unchanged
in commit 67acc22: the lane registers the reissue flags for both outcomes of the
read that is out and the grant selects, and fetch lets a lane whose active queues
hold more than 32 descriptors more than another lane's (fetched, not completed)
sit out the pick while that lane has an eligible queue. It had been taken out
because sign-off's mutant check caught 24 of 30 on it. The bench parts below,
commit 0b8ca15, catch the two survivors that it drew.

Bench parts
-----------

Each part ran on this RTL, on the RTL of release 1.1 (911882f, "earlier") and,
where named, on a copy of this RTL with one hand-made fault. Seed 1 unless
stated; the earlier RTL ran the whole run list once.

==================================  ===================  ======================  =======================
Part                                This RTL             Earlier RTL             Hand-made fault
==================================  ===================  ======================  =======================
freed_last, in                      pass                 fails: "index 5         not made
``half_beat+freed_reissue+``                             offered again with
``freed_last``                                           tag 1 and mark 0, 7
                                                         cycles after the DONE
                                                         that freed its slot"
freed_last, 20 rounds, seeds 1-3    pass, pass, pass     fails, fails, passes    not made
lane_share, seeds 1-12              12 pass              12 fail ("AR of queue   lane 0's first group
                                                         15 with lane 1 holding  sum with bit 7
                                                         184 and lane 0 64")     inverted: 12 fail
page_ends, in ``rings+page_ends``   pass                 pass                    queue 37's ring-base
                                                                                 bit 6 inverted: fails
                                                                                 ("AR at ...37000fc0
                                                                                 len 3 ... breaks the
                                                                                 burst rule")
sustained, seeds 1-3                2.00000 each         2.00000 each            not made
                                    (worst first beat
                                    115, 116, 116)
sustained_spread 60-110, seeds 1-3  2.00000 each         2.00000 each            not made
sustained_spread 60-120, seeds 1-3  2.00000, 1.99973,    1.99997, 1.99997,       not made
                                    1.99973              2.00000
==================================  ===================  ======================  =======================

Earlier forms of lane_share judged the AR order against the lanes' holdings
without allowing for what fetch had already picked and for the doorbells still
in fetch's stages, and failed on this RTL at some seeds; the form kept allows
for both (test plan, Run list) and passes at seeds 1 to 12. The sum fault that
it must catch only shows where lane 1 holds between 32 and 160 more than lane 0,
so lane 1 starts with three full queues (96), not six.

The bench does not reproduce the shares' drift at ring ends with memory at a
fixed 100 cycles: ``sustained`` gives 2.00000 at seeds 1 to 3 on both RTLs.
``lane_share`` is the part that fails on the earlier RTL for the lane share.

Spread first beats
------------------

With first beats spread from 60 to 120 cycles (earliest deadline first, each
within 120 cycles at the port), this RTL lost lane-cycles at two seeds of three:
lane 0 idle in 8 and in 1 of the 30,000 cycles, 1.99973 commands per cycle at
both. The earlier RTL lost one lane-cycle at seeds 1 and 2. With the spread to
110 cycles every seed gives 2.00000 on both RTLs. A reorder entry is held from
the AR to the in-order drain of its beat, about the first-beat latency and 7
cycles, and a burst waits for four free entries, so one beat a cycle needs about
L + 10 of the 128 entries. The Performance condition and the plan's derivation
now state 110 cycles (commit 0b6930b), and ``sustained_spread`` runs at 110.

Mutants
-------

``signoff run ... --only lock,design,bench,mutants`` on commit 0b6930b, 6 cores::

    PASS  bench        16 of 16 items passed, 137 s
            note: the runs took 120 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 917 s

26 of 30 over all modules (bar 26) and 18 of 20 in control logic. The share
sum's survivor (21) is caught by ``lockstep+lane_share``, and the ring-base
bit's (24) by ``single_queue+sustained``. The survivors are those of release
1.1: the reset acknowledgement timeout, the handshake's answer toggle, a
regfile's write clock and a clock gate's test enable (all modules), and the
fault turn's low bit and an error code bit after reset (control).

The twelve runs take 92 s together in ``make bench`` on an idle machine, over
the 40 s that sign-off asks for.

Layout
------

``make final FLOW_THREADS=8`` rebuilt the layout from synthesis, since the
design description's run list changed, and gave the DEF of 074b710 (MD5
``dd27982f``): 121,166 synthesised cells, setup +43.96 ps and hold +12.06 ps
in the flow's final report, 0 router markers, global route 42 tracks over its
derated capacity (39 on M6), standard-cell area 22,088 um2. A release sign-off
on it was stopped once its electrical check had failed, and a partial run
with ``--record`` beside it (setup +55.7 ps, hold +11.1 ps) was stopped too::

    FAIL  electrical   12 of 13 items passed, 1256 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: prog_data[47]

Port buffering before global placement had left that input driving an AO32
from the floorplan on, in every stage's database. Commit 02ccfc8 buffers, after
global placement, every data input whose loads hold a cell other than a buffer
or an inverter; on this netlist that is ``prog_data[47]`` alone. The layout
from global placement on (DEF MD5 ``8af5b1cd``): setup +38.25 ps in the flow's
final report, 0 router markers, global route 37 tracks over its derated
capacity (33 on M6).

The own check views-check failed on the first layout: the functional models'
hold requirement at ``prog_data[332]`` lay 4.7 to 12.2 ps above the layout's
(SS, TT and FF; every other of the 6,820 arcs within 3.5 ps). It was not run
on the second.

A partial sign-off with ``--record`` on the second layout gave setup +42.7 ps
and hold +11.1 ps and renewed the record. A release sign-off on it was stopped
once its electrical check had failed on slew at SS::

    fail slew/func/SS: 10 pins over; worst rebuffer23735/A 0.3359 ns (at most 0.32), rebuffer23737/A 0.3359 ns (at most 0.32)

The ten pins are the inputs of one net, ``net14624``: an INVx1 (a repair
inverter, ``rebuffer14641``) drives nine inverters and buffers, six of them
INVx4. The flow's slew repair after the route's hold ECO worked to a quarter
under the limit on its own extraction and left the net. Commit f622ca1 raised
that margin to 35% and ran the route stage again (DEF MD5 ``c9552997``): 0
router markers, setup +45.50 ps and hold +3.27 ps in the flow's final report.
The net and its driver stayed as they were, so the flow's extraction reads
this net well under the limit, and a margin does not reach it.

Sign-off
--------

On the layout of c9552997 every own check passed, views-check included. The
whole sign-off with the release bars (``doc/release.rst``, release 1.2) passed
28 checks and failed only the electrical check, on the same ten pins at the
same 336 ps. Setup +56.1 ps at SS, hold +2.7 ps at FF, power 270.9 mW, IR drop
VDD 2.71% and VSS 1.87%, wire length 1,691,289 um, 121,134 synthesised cells.

CI from a clean clone of feb6f5a, empty home folder, six threads: 14 of 14
steps in 40 minutes, DEF MD5 ``c9552997``. Before that commit the coverage
self-test named the run ``rings``, which is now ``rings+page_ends``, and
failed in the working checkout.

Not done: an ECO on the routed database for the slew of ``net14624``, and a
second whole sign-off.

Repair of the reissue flags and lane share, two lanes
=====================================================

Two cases stayed open after release 1.1. A refused read of the last index of a
reissue range was made again with reissue flag 0, because the lane registers the
flags as if the read out were granted, so a member whose slot a DONE had freed
could take a new slot. Fetch shared memory by queue turns, so the lane that fell
behind where bursts are cut at ring ends could run out of descriptors at one beat
a cycle.

Commit 074b710 registered the reissue flags for both outcomes of the read and let
the grant select, and made a lane sit out the fetch pick while it holds more than
a margin of descriptors (fetched, not completed) over another lane that has an
eligible queue. The margin was judged on the bench, seed 1 unless stated:

=======================  ========  ==============  ===============  ================
Fetch pick               workload  lockstep (12)   lockstep (8)     sustained, 1-8
=======================  ========  ==============  ===============  ================
turns (911882f)          2.000     1.993           1.827            2.000 each
margin 16                2.000     1.998           1.788            2.000 (1-6)
margin 16, buffer full   2.000     1.990           1.769            2.000 (1-4)
margin 32                2.000     1.993           1.827            2.000 each
margin 64                2.000     1.993           1.827            2.000 each
=======================  ========  ==============  ===============  ================

"Buffer full" applied the share only with fewer than 16 reorder entries free.
Margin 32 was kept. The sustained part passed at every seed on 911882f too, so it
did not show the lane defect.

The flow built 074b710 to GDS at 8 threads: 121,166 synthesised cells, setup
+43.96 ps and hold +12.06 ps in the flow's final report, 0 router markers, global
route 42 tracks over its derated capacity (39 on M6). The own checks window-check,
mark-mutants, restart-select-proof, latency, targets, clock-report, equiv-final and
scan-flush passed on it.

CI from a clean clone of 074b710 with an empty home folder stopped at its first
step after 566 s::

    FAIL  mutants      1 of 2 items passed, 564 s
    "80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)"
    21,all,survived,,"rtl/cse_fetch.sv:221: u_fetch.group_in_flight[7] inverted in
      'lane_in_flight[lane] + 11'(group_in_flight[lane][group])' ..."

The RTL change redraws the mutants, and one survivor lies in the new share logic,
which no bench run detects. Commit 256e45a reverted the RTL, so the layout and
figures of release 1.1 stand.

Bench parts written afterwards (branch bench-repairs, 71749fa, not on main
because they fail on the RTL of release 1.1):

=================================  ===================  ==================
Part                               911882f              074b710
=================================  ===================  ==================
freed_last, seeds 1-3              3, 8, 7 of 197 fail  0 fail
sustained, seeds 1-9               2.00000 each         2.00000 (1-3)
sustained_spread 60-120, seeds 1-3 1.99997, 1.99997,    loses 1, 3 and 4
                                   2.00000              lane-cycles
sustained_spread 60-110 or 60-100  2.00000 each         not run
=================================  ===================  ==================

Not run: a whole sign-off of 074b710, the coverage and four-state steps on it,
and any test that catches the surviving mutant.

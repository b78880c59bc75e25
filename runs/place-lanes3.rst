place-lanes3
============

Trial synthesis and placement at ``NUM_LANES`` = 3 from the same copy of the
RTL, with the same constraints and floorplan script as the first run of
`place-lanes2`_, to compare the counts that decide the number of lanes.

====================  =============  =============
Figure                Lanes = 2      Lanes = 3
====================  =============  =============
Synthesized cells     127,060        147,816
Flops                 27,187         31,575
Placed cells          151,707        178,499
Hold buffers to come  about 22,500   about 22,500
Core (um)             227.4 x 341.0  235.4 x 352.9
Utilisation           62.4%          63.0%
SLVT after placement  5.1%           5.6%
WNS, clk (ps)         -1,185         -1,067
====================  =============  =============

Each lane adds about 20,800 synthesized cells and 26,800 placed ones. The
memory inputs, and so the hold buffers, do not change with the lanes.

The worst clk path at three lanes ends at the restart select
(``u_fault.u_select.select_index``), after a path from the fault unit's queue
pick through the comparison of all 64 slots. It is as deep at two lanes,
where it comes second to the page-request path.

With hold buffers, three lanes come to about 201,000 placed cells, far past
what sign-off fits, and the plan goes past two lanes only if two place below
about 73,000 cells. Two lanes already come to about 174,000, so three are out
of the question on this RTL.

Not checked: hold, clock tree, routing and the shift mode's timing.

.. _place-lanes2: place-lanes2.rst

place-lanes2-ports-cut
======================

A diagnostic run at ``NUM_LANES`` = 2 that shows what the two port paths of
`place-lanes2`_ cost the core clock. Synthesis and placement read a copy of
the functional constraints with two lines added, which stand for the RTL
changes proposed there and are not committed::

    set_false_path -from [get_ports {rst_n presetn}] -to [all_outputs]
    set_false_path -from [get_clocks clk] -to [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

Synthesis then estimated that the core clock was missed by only 34 ps
(``tools/logs/place-lanes2-ports-cut.txt``).

==========================  ==============  ======================
Figure                      place-lanes2    with the paths cut
==========================  ==============  ======================
Synthesized cells           127,060         132,242
Placed cells                151,707         158,210
Standard-cell area (um2)    21,627          22,528
WNS, clk (ps)               -1,185          -411
TNS, all groups (ps)        -1,403,790      -148,752
SLVT after placement        5.1%            12.0%
==========================  ==============  ======================

The worst clk path still runs from ``u_progress.report_tag`` to the write
data of the page-request table, 23 gates and a wire from the progress unit
to the north-east corner, 1,234 ps against 823. It needs a station or a
pipeline stage in the RTL, as the placement alone can't shorten it.

Synthesis builds 5,000 more cells when the clock is in reach, and repair
takes more SLVT, which stays well under the specification's 35%.

Not checked: hold, clock tree, routing and the shift mode's timing.

.. _place-lanes2: place-lanes2.rst

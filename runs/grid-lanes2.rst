Supply grid and route hold ECO, two lanes
==========================================

The first whole sign-off of the routed design (``signoff-lanes2``) left two
layout misses: 569 DRC markers of M6.W.2 and a static drop of 10.86% on VDD
and 7.98% on VSS. This run rebuilds the grid for both, and then repairs the
hold and slew misses that the new layout showed. The RTL is frozen at commit
f3d0161. The flow is that of commit 9a00ee9, at eight threads.

Cause
-----

M6.W.2 allows M6 at most 640 nm tall. The stacks from the M5 straps to the
1.6 um M8 straps filled the whole crossing with cuts, so every stack left a
0.12 x 1.57 um pad on M6 and M7.

The drop was spread over the whole die: 10 to 30 mV in the prefetch columns,
45 to 76 mV in the north band. Two causes add up.

* Each pad fed one or two M9 straps of 1.6 um at 10.8 um, which is a sheet of
  2.7 ohm a square for each net on M8 and on M9. The bump current leaves a pad
  through a single strap for the first 10.8 um.
* A regfile is 8.36 um wide and met one or two M5 straps of each net. Its
  whole current (7 to 8 mW of power with the specification's macro figure)
  went through one or two stacks to M8. The worst point was the page-request
  table at the die's north-east corner, 47 um from the nearest VDD pad.

Fix
---

* The M5-to-M8 stacks keep six rows of cuts, a 0.45 um pad.
* M8 and M9 straps are 1.7 um wide at 5.4 um, VDD and VSS 2.7 um apart, the
  widest that the 1 um spacing rule for wide metal allows on the M5 pitch. A
  pad now covers two or three straps of its net.
* Each regfile gets six M5 pairs at 1.08 um with their own stacks to M8, 2.2 um
  clear of its pin edge.
* A pad feeds each strap under it at five points 3.2 um apart along the strap,
  since it joins the strap along its whole 16 um.

We compared candidate grids with OpenROAD's static analysis on the routed
database of ``signoff-lanes2``, with that run's instance powers and feed
points made as sign-off makes them. The script was a scratch one, outside the
repository, so these figures cannot be rebuilt from it. The sign-off figures
further down can.

==============================================  ========  ========
Candidate grid                                  VDD drop  VSS drop
==============================================  ========  ========
As built, one point a strap                     10.84%    7.98%
Four-row stacks only                            11.91%    9.03%
Six-row stacks, M8 and M9 at 5.4 um             3.72%     3.08%
The same with regfile grids                     3.24%     2.41%
The same with five points a strap (as built)    2.63%     1.79%
==============================================  ========  ========

The worst point stays at the page-request table: with its two macros' power
left out, the analysis read 2.00%.

Hold and slew
-------------

On the new grid, sign-off's ``--only slack,electrical`` run missed hold at FF
by 0.87 ps at a prefetch memory's data input and the SS slew limit at one hold
buffer's input. Global route then repaired hold to 10 ps and slew to 10%
under the limit. The routed design still missed hold by 3.5 ps at another
memory input, because the global route's estimate read that path 13 ps slow.

``flow/route_hold.tcl`` now runs in the route step after the marker rounds. It
extracts the routes, repairs hold to 4 ps against them, repairs slew to 25%
under the limit, and routes the nets of the new and moved cells again. The 25%
follows from two hold cells whose inputs sign-off's slow-corner extraction read
at 335 and 347 ps, where the flow's extraction read 259 and 261 ps. In the
last run the hold repair added 946 cells and resized 1,483, the slew repair
mended 18 nets, and the router ended with no marker. The lines of the route
step's log are in ``tools/logs/grid-lanes2.txt``.

Results
-------

=====================================  ===============  ===============  ==========================
Figure                                 Before           After            Run
=====================================  ===============  ===============  ==========================
DRC M6.W.2 markers                     569              0                ``--only drc``, grid only
Static drop VDD, pad points            10.86%           2.63%            ``--only ir``, before ECO
Static drop VSS, pad points            7.98%            1.78%            ``--only ir``, before ECO
Global route overflow (tracks)         63               9                flow
Flow final setup, SS                   +25.9 ps         +23.1 ps         flow
Flow final hold, FF                    +6.1 ps          +5.6 ps          flow
Cells, final (taps and fill apart)     155,512          161,072          ``make targets``
Hold buffers of the route ECO          none             946              flow
=====================================  ===============  ===============  ==========================

The whole sign-off on this layout is ``runs/signoff-grid-lanes2.rst``. CI
rebuilt the layout from a clean clone of commit 5cc5ec9 at the same eight
threads, and its routed netlist is identical to this run's.

Not done
--------

* Global route still ends 9 tracks over its derated capacity, on M6 edges at
  the stacks over the memory columns' edges (x = 34.2 and 191.0 um). Detailed
  routing ends with no marker.
* The VDD drop is over the 2.5% that the plan keeps as margin, at the
  page-request table in the corner that no VDD pad reaches.
* The hold repair of the route step pads every path under 4 ps, so it added
  946 cells for the one path that missed.

grt-lanes2-clear
================

The fourth attempt at a global route with no overflow, after `grt-lanes2`_
(2,211 tracks), `route-lanes2`_ (73) and `gates-lanes2`_ (10). The RTL and
the die are unchanged, and so is the derating kept for detailed routing. The
run restarted from the floorplan of the `gates-lanes2`_ flow at four threads,
with one change to the supply grid. It ended 2 tracks over, so the change was
not taken into the flow.

Cause
-----

In the gcell table of `gates-lanes2`_ (``5_1_grt_gcells.csv``) the M6 use
reaches the capacity along whole columns of gcells, and each such column sits
on an M5 strap pair of the core grid. The worst are the column at x = 34.2 um
(245 full gcells) and the one at x = 190.95 um (233), which hold the pairs at
x = 34.8 and 191.4 um. These pairs lie over the prefetch memory columns, 1.9 um
inside the west edge at x = 32.88 um and about 4 um inside the east edge at
x = 195.65 um. Four of the six overflowing M6 gcells lay in the column at
x = 190.95 um, at y = 179.55, 184.68, 190.38 and 192.66 um.

Every M5 pair carries an M5 to M8 stack at each M8 strap of its net, so a pair
has a stack every 2.7 um, alternately VDD and VSS. Each stack leaves a
0.054 x 0.454 um pad on M6, which takes about eight M6 tracks. The overflowing
gcells are exactly the rows of these pads. At the two worst pairs the gcell
boundary falls between the VSS and the VDD strap, so the router charges both
nets' pads to one gcell edge. Over a memory M6 is the only horizontal signal
layer, so the bank buses have no other way across.

The stacks over a memory feed only that memory (3.0 mW, a few milliamps), since
no cell stands there. Its M4 supply pins still reach M8 through the M5 and M6
straps and the stacks in the channels beside the column.

Change
------

``flow/pdn.tcl`` took out the M5 to M8 stacks that lie inside a prefetch
memory (``fakeram_256x128``), with their vias from M5 up and their M6 and M7
pads, once pdngen had built the grid. The M5 to M6 connections, the M4 to M5
connections to the memory pins, the straps and the regfile grids were kept.
The step reported::

    Removed 1562 M5 to M8 stacks over the prefetch memories

That is 1,562 of 5,795 stacks. The count of the grid's other warnings
(PDN-0110, 327) did not change.

Results
-------

Figures at the slow corner from the global route step, with ``scan_en`` held
at 0. The final line of the router::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

=====================================  ==================  =================
Figure                                 `gates-lanes2`_     This run
=====================================  ==================  =================
Overflow after the first route         10                  1 (M3)
Overflow after the step's repair       10                  2 (M2 1, M6 1)
M6 gcells at capacity, x = 34.2 um     245                 87
M6 gcells at capacity, x = 190.95 um   233                 73
M6 gcells at capacity, whole die       22,100              20,263
M6 capacity (tracks)                   1,541,983           1,560,026
Setup WNS                              +23.2 ps            +20.8 ps
Setup TNS                              0                   0
Hold WNS                               +10.1 ps            +10.1 ps
=====================================  ==================  =================

The two edges left are just north of the memory columns, in the core rows
below the north band, on the same strap pairs. One is on M6 at (34.2, 274.2) um
and one on M2 at (190.95, 273.0) um. The first route ended with one track over
on M3, and the setup and power repair's incremental routes added the other two.

Not done
--------

* Zero overflow was not reached, so ``make grt`` still fails and the grid
  change was not kept in the flow.
* Detailed routing, the final report and sign-off were not run on this grid.
* Setup at global route is 2.4 ps below that of `gates-lanes2`_.
* The static IR drop was not checked. Taking out a quarter of the stacks can
  raise it, mostly in the memory columns, and the VDD drop of `grid-lanes2`_
  (2.63%) is already over the plan's 2.5%.
* The two edges left on the strap pairs north of the memory columns were not
  analysed further.

.. _grt-lanes2: grt-lanes2.rst
.. _route-lanes2: route-lanes2.rst
.. _gates-lanes2: gates-lanes2.rst
.. _grid-lanes2: grid-lanes2.rst

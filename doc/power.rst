Power and IR drop
=================

Urmia-CSE takes both supplies from the quadrant on its M9 straps. The
quadrant's bumps sit over the block, and each rail is fed where its M9 straps
pass under a bump pad of that rail. The block is flat, so the whole static drop
limit of 3% a rail is its own. We plan for 2.5% (17.5 mV at the typical
corner's 0.7 V) to keep a margin.

Supply grid
-----------

``flow/pdn.tcl`` builds one grid over the core, and the floorplan note (section
Power grid) gives every layer. The current from a bump takes this path:

* M9 straps, 1.7 um wide, running north at 5.4 um for each net. VDD and VSS
  alternate 2.7 um apart, and the straps are also the block's supply pins.
* M8 straps of the same size running east, joined to every M9 strap of their
  net by a via array.
* Via stacks from M8 down to the M5 straps, which pass M6 and M7 as small pads,
  since M7 carries no strap.
* M5 and M6 straps at 5.4 um, the M5 straps running on over every prefetch
  memory to its M4 supply pins, six M5 pairs at 1.08 um over each regfile, and
  the M1 and M2 rails on every row.

Bumps and feed points
---------------------

We take the quadrant's bumps as 16 um square pads, 50 um apart for each rail.
Where the bump array falls on the block is not known yet, so we tie it to the
die's lower left corner:

* VDD pads are centred at (25 + 50i, 25 + 50j) um.
* VSS pads are centred at (50 + 50i, 50 + 50j) um, half a pitch off in both
  axes, so the two rails form a checkerboard and the nearest pads of opposite
  rails are 35.4 um apart on the diagonal.
* A pad that overhangs the die edge is left out, which is the pessimistic
  choice for the outer rows and columns.

For each pad we place feed points on every M9 strap of its net whose whole
width lies under the pad. A pad joins such a strap along its whole 16 um, so
the points run along the strap, five of them 3.2 um apart about the pad's
centre row. A pad spans 14.3 um of strap centres against a strap pitch of
5.4 um, so each pad covers two or three straps of its net. The generator fails
when a pad covers none, which only happens where straps are missing. The
single-point variant keeps one point a pad, at its centre row on the strap
nearest the pad centre (the western one on a tie). This is the case that
finding R15 of the design review estimated at 2.7%.

From the final DEF of ``runs/route-lanes2.rst`` (die 228.54 x 340.65 um) the
generator gives:

====  ====  ==========  =============
Rail  Pads  Pad points  Single points
====  ====  ==========  =============
VDD   28    350         28
VSS   24    330         24
====  ====  ==========  =============

``make power-sources`` reads ``6_final.def`` from the flow's results
(``POWER_DEF`` overrides it), writes ``signoff/urmia_cse.power.toml`` and the
``[power]`` table at the end of ``signoff/urmia_cse.single.toml``, and
validates both configurations. The straps follow the core, but the pads
follow the die, so a die of another size loses or gains an outer column or
row of pads, and the points must be generated again. ``make power-self-test``
runs the generator on the placed DEF and then on a copy without the VSS
straps on M9, where it must fail.

Sign-off configurations
-----------------------

The main configuration includes the pad points. The second configuration,
``signoff/urmia_cse.single.toml`` (``urmia_cse-single``), has the same limits,
design, files, modes, macros and scan hold, with one point a pad. Only its ir
check is meant to be run, and every other check belongs to the main
configuration::

    signoff run signoff/urmia_cse.single.toml --only ir --out build/signoff/single

Its copied tables must follow the main configuration when that changes. Both
runs take sign-off's defaults for power: the ``func`` mode, the typical corner
and the bench's ``+test=workload`` run, which is the sustained workload at two
descriptors per cycle.

Memory power
------------

For IR the specification gives a fixed power for each macro, which sign-off
adds to every instance (``macro_mw`` in the limits). The counts are those of
the final DEF. The macros have a typical Liberty view only, so any macro
figure from the power run is an estimate.

==================  ===============================  =====  =======  ========  =================
Macro               Memory                           Count  mW each  mW total  Power run (each)
==================  ===============================  =====  =======  ========  =================
fakeram_256x128     prefetch buffer                  16     3.0      48.0      3.13
fakeregfile_128x64  reorder buffer, counter store    12     1.5      18.0      6.25
fakeregfile_64x64   queue state, page-request table  4      0.8      3.2       6.11
All                                                  32              69.2      149.5 in all
==================  ===============================  =====  =======  ========  =================

The last column is sign-off's power run on the sustained workload at the
typical corner (``runs/signoff-grid-lanes2.rst``), from its table of
instances, which gives each macro's Liberty power. Sign-off adds the
specification's figure to it for the total and for IR. The regfiles' views
state about 6 mW of their own at this activity, so their figures are well
above the specification's.
Both are estimates, since the views are typical only and not characterised.

Results
-------

Sign-off's power run on the sustained workload at the typical corner, with
extracted parasitics, gives 271.7 mW, of which 218.7 mW is in the memories. The
total holds the specification's 69.2 mW of macro power on top of the Liberty
figures, and without it the block draws 202.5 mW: 177.6 mW internal, 20.6 mW
switching and 4.4 mW leakage. Over the core of 0.0754 mm\ :sup:`2` that is
3.6 W/mm\ :sup:`2` with the specification's macro figures, against the 1.65 to
1.8 W/mm\ :sup:`2` that the plan assumed (``runs/signoff-grid-lanes2.rst``).

=============  ===========================  ==========  =====================  =====================
Run            Configuration                Power (mW)  VDD drop               VSS drop
=============  ===========================  ==========  =====================  =====================
Pad points     ``urmia_cse.toml``           271.7       2.63% worst (18.4 mV)  1.78% worst (12.4 mV)
Single points  ``urmia_cse.single.toml``    271.7       4.22% worst (29.6 mV)  3.14% worst (22.0 mV)
=============  ===========================  ==========  =====================  =====================

The first grid dropped 10.86% on VDD and 7.98% on VSS with one point a strap
under each pad (``runs/signoff-lanes2.rst``). The new grid and the points along
the straps bring both under the 3% limit (``runs/grid-lanes2.rst``). The worst
point of VDD is the page-request table at the east end of the north band
(222.2, 310.3 um), which lies 47 um from the nearest VDD pad, since the pad
column at x = 225 um overhangs the die and is left out. VDD stays above the
plan's 2.5% there.

With one point a pad, at the pad's centre on the strap nearest its centre,
both rails miss the limit: VDD by 1.22 points at the same page-request table,
and VSS by 0.14 points at a clock buffer of the memories in the north band
(87.5, 322.4 um). This is the case of review finding R15, which estimated
2.7% for 1.6 W/mm\ :sup:`2`; the block draws more than twice that with the
specification's macro figures. The single-point run is a bound for a pad that
joins only the middle of one strap, and is not the configuration that signs
the block off. It is listed as open in the README. Both runs are on the final
database of ``runs/grid-lanes2.rst``; the second ran as ``signoff run
signoff/urmia_cse.single.toml --only power,ir``.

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

* M9 straps, 1.6 um wide, running north at 10.8 um for each net. VDD and VSS
  alternate 5.4 um apart, and the straps are also the block's supply pins.
* M8 straps of the same size running east, joined to every M9 strap of their
  net by a via array.
* Via stacks from M8 down to the M5 straps, which pass M7 as small pads, since
  M7 carries no strap.
* M5 and M6 straps at 5.4 um, the M5 straps running on over every memory to its
  M4 supply pins, and the M1 and M2 rails on every row.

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

For each pad we place a feed point on every M9 strap of its net whose whole
width lies under the pad, at the pad's centre row. A pad spans 14.4 um of strap
centres against a strap pitch of 10.8 um, so each pad covers one or two straps
of its net. The generator fails when a pad covers none, which only happens
where straps are missing. The single-point variant keeps one point a pad, on
the strap nearest the pad centre (the western one on a tie). This is the case
that finding R15 of the design review estimated at 2.7%.

From the final DEF of ``runs/route-lanes2.rst`` (die 228.54 x 340.65 um) the
generator gives:

====  ====  ==========  =============
Rail  Pads  Pad points  Single points
====  ====  ==========  =============
VDD   28    35          28
VSS   24    30          24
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
fakeregfile_128x64  reorder buffer, counter store    12     1.5      18.0      6.26
fakeregfile_64x64   queue state, page-request table  4      0.8      3.2       6.11
All                                                  32              69.2      149.6 in all
==================  ===============================  =====  =======  ========  =================

The last column is sign-off's power run on the sustained workload at the
typical corner (``runs/signoff-lanes2.rst``), from its table of instances. It
adds the specification's figure to what each macro's Liberty view states,
and the regfiles' views state about 4.7 to 5.3 mW of internal power of their
own at this activity, so their figures are well above the specification's.
Both are estimates, since the views are typical only and not characterised.

Results
-------

Sign-off's power run on the sustained workload at the typical corner, with
extracted parasitics, gives 201.4 mW: 176.7 mW internal, 20.3 mW switching and
4.4 mW leakage, 149.6 mW of it in the memories. Over the core of
0.0754 mm\ :sup:`2` that is 2.7 W/mm\ :sup:`2`, well above the 1.65 to
1.8 W/mm\ :sup:`2` that the plan assumed (``runs/signoff-lanes2.rst``).

=============  ===========================  ==========  ======================  ==================
Run            Configuration                Power (mW)  VDD drop                VSS drop
=============  ===========================  ==========  ======================  ==================
Pad points     ``urmia_cse.toml``           201.4       10.86% worst (76.0 mV)  7.98% worst
                                                        3.0% average            (55.9 mV)
Single points  ``urmia_cse.single.toml``    not run     not run                 not run
=============  ===========================  ==========  ======================  ==================

The drop with the pad points misses the 3% limit by far. It is worst in the
north band, over the reorder buffer and the page-request table (10.9% at the
table, 7.8% to 10.5% from x = 100 to 228 um above y = 280 um), where the
regfiles draw their current through their M4 pins from the M5 straps. Both the
grid there and the memory power assumed for it need another look: the straps
over the band and the stacks down from M8, and the regfiles' power, which their
views give at four times the specification's figure. It is in
``signoff/pending``.

The worst point of both rails is the same, the page-request table at the
east end of the band (222.2, 310.3 um).

The single-point run of review finding R15 was not made. It needs the power
run again in the second configuration, which did not fit in the time left
after the first whole run.

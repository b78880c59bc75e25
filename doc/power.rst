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

The quadrant may place the block at any offset of its bump array, so ``make
power-moved`` writes pad points for moved arrays as well, each into the
``[power]`` table at the end of a configuration of its own. The generator's
``--offset DX DY`` moves the pads of both rails, and ``--extra-pad NET X Y``
adds one pad outside the array. Besides the three half-pitch moves we take
the two offsets that leave one rail's nearest pad as far from the north-east
corner as the die allows. There the pad column at x = 220.6 um overhangs the
east edge and is left out, and the top row of that rail lies at y = 285.3 um,
so its nearest pad sits at (170.6, 285.3) um. The fed cases add one pad of
that rail in the die's north-east corner.

==============  ============  =====================  ==========  ==========
Case            Offset (um)   Extra pad (um)         VDD points  VSS points
==============  ============  =====================  ==========  ==========
Pad points      (0, 0)                               350         330
Half pitch x    (25, 0)                              385         300
Half pitch y    (0, 25)                              300         385
Half pitch xy   (25, 25)                             330         350
Corner VDD      (-4.4, 10.3)                         330         350
Corner VSS      (20.6, 35.3)                         385         330
Corner VDD fed  (-4.4, 10.3)  VDD at (220.5, 331.5)  340         350
Corner VSS fed  (20.6, 35.3)  VSS at (220.5, 331.5)  385         345
==============  ============  =====================  ==========  ==========

Sign-off configurations
-----------------------

The main configuration includes the pad points. The other configurations,
``signoff/urmia_cse.single.toml`` (one point a pad) and
``signoff/urmia_cse.half_x.toml``, ``half_y``, ``half_xy``, ``corner_vdd``,
``corner_vss``, ``corner_vdd_fed`` and ``corner_vss_fed`` (pad points of a
moved array), have the same limits, design, files, modes, macros and scan
hold, and differ only in their generated ``[power]`` table. Only their power
and ir checks are meant to be run, and every other check belongs to the main
configuration. From the project's root::

    signoff run signoff/urmia_cse.half_x.toml --only power,ir -j 2 --out build/signoff/half_x

Their copied tables must follow the main configuration when that changes. All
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
typical corner in the clean-checkout sign-off of the release
(``runs/signoff-release.rst``, commit 48124b5), from its table of instances,
which gives each macro's Liberty power: 50.1 mW for the prefetch memories,
75.0 mW for the 128-entry regfiles and 24.4 mW for the 64-entry ones, 149.5 mW
in all. The instances sum to 200.6 mW. Sign-off adds the
specification's figure to it for the total and for IR. The regfiles' views
state about 6 mW of their own at this activity, so their figures are well
above the specification's.
Both are estimates, since the views are typical only and not characterised.

Results
-------

Sign-off's power run on the sustained workload at the typical corner, with
extracted parasitics, gives 269.8 mW in the clean-checkout sign-off of the
release (``runs/signoff-release.rst``), of which 218.7 mW is in the memories.
The total holds the specification's 69.2 mW of macro power on top of the
Liberty figures, and without it the block draws 200.6 mW: 176.1 mW internal,
20.1 mW switching and 4.4 mW leakage. Over the core of 0.0754 mm\ :sup:`2`
that is 3.6 W/mm\ :sup:`2` with the specification's macro figures, against the
1.65 to 1.8 W/mm\ :sup:`2` that the plan assumed. The earlier layout of
``runs/signoff-grid-lanes2.rst`` read 271.7 mW.

The layout of release 1.1 (``6_final.def`` with MD5 ``87a292e8``) reads
270.3 mW and, with the pad points, VDD 2.70% (18.9 mV, at the page-request
table) and VSS 1.79% (12.5 mV) in its whole sign-off run. The IR cases below
were run on the layout of release 1.0.1 (MD5 ``9d96a1b6``), one run each of the case's configuration with
``--only power,ir -j 2``, two runs side by side, each in 19 to 20 minutes.
Every run reads 269.8 mW, the power of the whole sign-off run
``runs/signoff-gates-lanes2.rst``, whose pad-point figures the first row
gives.

==============  ===============  ============  ===============  ============  =========
Case            VDD drop         VDD worst at  VSS drop         VSS worst at  Within 3%
==============  ===============  ============  ===============  ============  =========
Pad points      2.63% (18.4 mV)  table         1.85% (12.9 mV)  hold          yes
Half pitch x    1.57% (11.0 mV)  queue         3.12% (21.8 mV)  mcb1          no, VSS
Half pitch y    2.84% (19.9 mV)  table         1.33% (9.3 mV)   tree          yes
Half pitch xy   1.90% (13.3 mV)  mcb31         2.75% (19.2 mV)  mcb1          yes
Single point    4.22% (29.6 mV)  table         3.13% (21.9 mV)  mcb29         no, both
Corner VDD      3.68% (25.8 mV)  table         1.54% (10.8 mV)  table         no, VDD
Corner VSS      1.51% (10.6 mV)  cell          3.59% (25.2 mV)  mcb1          no, VSS
Corner VDD fed  2.59% (18.1 mV)  cell          1.54% (10.8 mV)  table         yes
Corner VSS fed  1.51% (10.6 mV)  cell          2.59% (18.1 mV)  mcb29         yes
==============  ===============  ============  ===============  ============  =========

The cases ran again on the layout of release 1.2.1 (MD5 ``b8b0c792``), with
``--only power,ir -j 2`` and three runs side by side; the pad points are those
of its whole sign-off run. Every run reads 270.9 mW. The pattern is that of
release 1.0.1, each figure up to 0.12 points higher, and the fed corners stay
within the limit.

==============  ===============  ============  ===============  ============  =========
Case            VDD drop         VDD worst at  VSS drop         VSS worst at  Within 3%
==============  ===============  ============  ===============  ============  =========
Pad points      2.71% (19.0 mV)  table         1.87% (13.1 mV)  mcb25         yes
Half pitch x    1.57% (11.0 mV)  queue         3.22% (22.6 mV)  mcb1          no, VSS
Half pitch y    2.94% (20.5 mV)  table         1.36% (9.5 mV)   mcb27         yes
Half pitch xy   1.83% (12.8 mV)  mcb30         2.83% (19.8 mV)  mcb1          yes
Single point    4.34% (30.4 mV)  table         3.17% (22.2 mV)  mcb27         no, both
Corner VDD      3.80% (26.6 mV)  table         1.59% (11.1 mV)  table         no, VDD
Corner VSS      1.53% (10.7 mV)  mcb27         3.71% (26.0 mV)  mcb1          no, VSS
Corner VDD fed  2.53% (17.7 mV)  mcb27         1.59% (11.1 mV)  table         yes
Corner VSS fed  1.53% (10.7 mV)  mcb27         2.62% (18.3 mV)  mcb3          yes
==============  ===============  ============  ===============  ============  =========

The places are:

* table: the east macro of the page-request table,
  ``u_fault.g_table[1].u_sram.u_macro`` at (222.2, 310.3) um;
* mcb1, mcb29 and mcb31: the memory clock buffers ``memory_clock_buffer_1``
  (216.3, 322.4), ``memory_clock_buffer_29`` (152.4, 322.4) and
  ``memory_clock_buffer_31`` (184.8, 322.7), BUFx12f cells in the north band;
  on release 1.2.1 also mcb3 (120.0, 322.4), mcb25 (55.2, 322.4), mcb27
  (87.6, 322.7) and mcb30 (172.5, 322.7);
* hold: the hold buffer ``hold37907`` (55.3, 322.4);
* queue: the queue-state regfile ``u_fetch.g_qstate[1].u_sram.u_macro``
  (125.9, 310.3);
* tree: the clock buffer ``clkbuf_7_10__f_clk_trunk_032781`` (168.5, 205.2);
* cell: ``_143692_`` (119.9, 322.1).

==============  =================================  ==============================================
Case            Configuration                      Folder (--out)
==============  =================================  ==============================================
Pad points      ``urmia_cse.toml``                 whole run of ``runs/signoff-gates-lanes2.rst``
Half pitch x    ``urmia_cse.half_x.toml``          ``half_x``
Half pitch y    ``urmia_cse.half_y.toml``          ``half_y``
Half pitch xy   ``urmia_cse.half_xy.toml``         ``half_xy``
Single point    ``urmia_cse.single.toml``          ``single``
Corner VDD      ``urmia_cse.corner_vdd.toml``      ``corner_vdd``
Corner VSS      ``urmia_cse.corner_vss.toml``      ``corner_vss``
Corner VDD fed  ``urmia_cse.corner_vdd_fed.toml``  ``corner_vdd_fed``
Corner VSS fed  ``urmia_cse.corner_vss_fed.toml``  ``corner_vss_fed``
==============  =================================  ==============================================

Each ran from the project's root as ``signoff run signoff/CONFIGURATION
--only power,ir -j 2 --out FOLDER``, with a folder of that name of its own
outside the repository.

The first grid dropped 10.86% on VDD and 7.98% on VSS with one point a strap
under each pad (``runs/signoff-lanes2.rst``). The new grid and the points along
the straps bring both under the 3% limit (``runs/grid-lanes2.rst``).

Every case over the limit has its worst point in the north band, and all but
the single-point VSS figure in the north-east corner, at the page-request
table or the memory clock buffer 12 um north of it. A pad must lie wholly on
the die, so no pad of either rail is centred east of x = 220.5 um, and the
rail whose lattice leaves that corner is fed from afar. A rail whose nearest
pad lies 24 to 27 um from the table stays at or below 1.90%. With its nearest
pad 48 to 49 um away (the assumed array and the three
half-pitch moves), the far rail reads 2.63% to 3.12%, VSS being the weaker
rail at the same distance. With its nearest pad 57 um away and its top row
at y = 285.3 um (the corner offsets), it reads 3.59% to 3.68%, and the drop
stays over 2.5% in the north band from x = 107 um east. M8 and M9 already take
the widest straps that the 1 um spacing rule leaves on the 5.4 um pitch, so we
do not propose a stronger grid for this. The fix is a feed of each rail at
the north-east corner, stated as a requirement in the integration note
(section Power). One more pad of the far rail in the die's north-east corner,
centred at (220.5, 331.5) um, brings either corner offset to 2.59%, with its
worst point moved west to the north band at x = 120 to 152 um, where that
rail's top row of pads is still 55 um south of the die's edge.

With one point a pad, at the pad's centre on the strap nearest its centre,
both rails miss the limit on this layout: VDD by 1.22 points at the
page-request table, over 3% in the whole corner east of x = 191 um and north
of y = 288 um, and VSS by 0.13 points along the row of memory clock buffers
at y = 322.4 um between x = 54 and 153 um. This is the case of review finding
R15, which estimated 2.7% for 1.6 W/mm\ :sup:`2`; the block draws more than
twice that with the specification's macro figures. The single-point run is a
bound for a pad that joins only the middle of one strap, and is not the
configuration that signs the block off, and it is listed as open in the
README. The fix is again a feed. Each pad must join every strap of its rail
under it along its whole width, as the pad points assume.

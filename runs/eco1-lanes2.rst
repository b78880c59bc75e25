eco1-lanes2
===========

ECO 1 brings interface revision 1 (``doc/interface.rst``, section Interface
revision 1) to the routed database of release 1.0.1: the reissue mark in
command bit 253 of each lane and the revision in ``ID[15:8]``. The RTL change
is ``eco/eco1/rtl.patch``, applied by make to a copy of ``rtl/``. This record
holds the estimate and the goals that were set from it before the first ECO
run. The results follow once the ECO has run.

Change
------

One flag rides beside the tag through the lane's two stages, the command
register and the port register, and drives ``cmd_data[256 j + 253]`` in place
of the constant 0. It is taken at decode from the slot lookup
(``alloc_reissue``, or ``decode_allocated`` for a reissue that waited for its
saved count). The lane's own reissue flag (``decode_reissue``) is not used,
because it reads 0 for the last index of a reissue range when an active queue's
read of that index is refused by the prefetch buffer and made again. With
refusals injected into a copy of the prefetch buffer, a mark taken from that
flag failed 9 of 12 bench runs, and the slot lookup passed all 12. In revision 0
the flag only lets a disabled queue's reissue take a slot, and an active queue
needs no such permission, so revision 0 is not affected. ``ID[15:8]`` comes
from a new package constant.

With the revision set back to 0 and bit 253 removed, the patched RTL proves
equivalent to the release netlist (``scan_en`` at 0), so nothing else changes.

Estimate
--------

=============================  ===============================================
Item                           Estimate on the release database
=============================  ===============================================
New flops                      8, four a lane: ``g_stage[0].fields[124]``,
                               ``g_stage[1].fields[124]``, ``command_data[253]``
                               and ``port_data[253]``
New gates                      12 in synthesis (a lane: one OR2, one AO32 for
                               the port register's select, four inverters for
                               the QN-only flops), 2 output buffers, 0 to 2 hold
                               buffers between the gated stage clocks, 2 to 3
                               cells in the cone of ``u_regs.selected_global[8]``
Scan                           8 hops, one per new flop, each maybe with a hold
                               buffer in shift
Existing nets touched          a lane: ``alloc_reissue``, ``decode_allocated``,
                               four gated clocks, ``port_from_command[1]``, one
                               scan net per new flop; and ``scan_en``, the
                               constant-zero net that held both pins, the cone
                               of ``ID`` bit 8
Place                          lane cells in the lower spine beside their stage's
                               tag bits and the port register, by the pins at
                               x = 161.05 and 152.17 um on the south edge; the
                               ``ID`` bit in the north band at (175.2, 287.0)
Timing                         the new paths have fewer levels than their peers,
                               which have 98 ps (stage 0) to 550 ps of setup
                               slack at SS; no path gets longer
=============================  ===============================================

A new synthesis is no way to make this change on the layout. The patched RTL
synthesises to 117,211 cells against 118,645, and eight existing registers
change their mapped type and so their names, because the whole netlist is
mapped again. The ECO therefore copies only the change into the routed
database.

The new flops join the scan chains. The plan makes every flop but the
synchronisers' first stages a scan flop, and off the chains the mark logic
could not be tested. The routed database cannot be stitched again by location,
so each new flop is cut into the chain of its nearest chain flop, and the chain
record is rewritten to match.

Goals
-----

The goals of the ECO's sign-off configuration, set from the estimate above
before the first ECO run:

=================  =========  ==================================================
Figure             Goal       From
=================  =========  ==================================================
``cells_added``    at most    8 flops, 12 gates, 2 output buffers, 3 cells for
                   40         ``ID``, up to 10 hold buffers on the new hops
``cells_removed``  at most 5  dead gates of the old ``ID`` bit 8 cone
``nets_rerouted``  at most    about 24 nets a lane, new and touched, and 4 for
                   80         ``ID``, ``scan_en`` and the constant net
=================  =========  ==================================================

Every target of release 1.0.1 stands as well: setup and hold in both modes at
every corner, port budgets, clock skew, static IR drop, outline, no router
marker and no added global-route overflow.

Run
---

``make eco1`` ran on the final database of the working copy at commit c27bec3,
whose layout is that of release 1.0.1 (routed netlist MD5 ``23495424``, DEF
``9d96a1b6``), at four router threads. From an empty ECO folder it takes about
6 minutes. Each stage keeps its database under ``build/eco1/results``.

* Synthesis of the patched RTL, with the flow's own synthesis target.
* The change: a random simulation of 32,768 patterns compares both synthesised
  netlists endpoint by endpoint, pairing registers by their source names. It
  found 11 changed endpoints: the 8 new flops, ``u_regs.selected_global[8]``
  and the pins ``cmd_data[253]`` and ``cmd_data[509]``. The eight registers that
  the new synthesis renames compare equal. Of each changed cone only the gates
  whose function no layout net already carries are copied (14), and 15 signals
  are taken from existing nets of the same function, among them the slot
  lookup's hit and ``decode_allocated`` of each lane.
* Edits: 24 cells and 24 nets created, the three dead gates of the old ``ID``
  bit 8 cone removed (OR2, OA331, INV). The flops are scan flops of the
  flavour that synthesis chose, each on its nearest clock leaf under its own
  clock gate. Each pin leaves the shared constant net through a new BUFx2 at
  the pin.
* Placement: new cells legalised with every start cell locked, so no start
  cell moved. Each new flop was cut into the chain of its nearest chain flop,
  0.5 to 1.7 um away, and the chain record was rewritten (chains 0, 1, 2 and 4
  grow by two flops each, 25,099 flops in all).
* Repair: two hold buffers on new scan hops, which started at 1.6 and 3.4 ps
  of hold slack against a margin of 10 ps. No setup repair was needed. Since
  commit 88625eb the stage also checks slew and capacitance limits, and one
  buffer at the driver of the port register's select now carries the new
  AO32 of lane 0 (see Sign-off below).
* Global and detailed route of the touched nets (66, then 67 with that
  buffer), incrementally: 0 markers, no net left open, no overflow added.
* Fill, supply connections, DEF, netlist, extraction and GDS.

Results
-------

The ECO ran twice. Its first database (DEF MD5 ``52b59d27``, commit c27bec3's
scripts) failed sign-off's electrical check on one net, and the second
(``5770a6dd``, commit 88625eb) adds the buffer that mends it. Figures are of
the second unless the column says otherwise.

==========================  ===========  ===========  ===========  ===============
Figure                      Goal         ECO          First ECO    Release 1.0.1
==========================  ===========  ===========  ===========  ===============
Cells added                 at most 40   27           26           \-
Cells removed               at most 5    3            3            \-
Nets rerouted (ECO count)   at most 80   76           72           \-
Router markers              0            0            0            0
Global route overflow       no more      0 on the     0 on the     0 by the same
                                         ECO's touch  ECO's touch  measure, 10 at
                                                                   the flow's own
                                                                   global route
Setup, func SS (own)        met          +42.22 ps    +41.96 ps    +43.56 ps
Hold, func FF (own)         met          +9.99 ps     +9.78 ps     +9.99 ps
Pins over slew or load      0            0            5            0
New paths, setup and hold   met          +173.7 ps,   +176.9 ps,   \-
                                         +10.0 ps     +9.8 ps
Scan flush, untimed/timed   pass         16 chains,   pass, pass   16 chains,
                                         25,099       (0 timing    25,091 flops
                                         flops, pass  rows)
                                         and pass
                                         (0 rows)
==========================  ===========  ===========  ===========  ===============

The goals were judged by sign-off on the first database (``goals`` 5 of 5:
26 cells added, 3 removed, and its frozen count of nets rerouted, 75, against
80). The figures of the second in the ECO's own count (``make eco1``,
``build/eco1/reports/layout_changes.txt``) are 27, 3 and 76; sign-off's
count on it is 79, in the partial run below.

The timing figures marked own are the ECO's own report on its extraction,
one corner a session, for the ECO and for the start database the same way.
Sign-off's figures on the first database were setup +39.4 ps (func SS) and
hold +7.8 ps, against +40.8 and +9.7 ps on the release. The worst hold at FF
in the own report is a new scan hop.

The final netlist compares equal to the patched synthesis on 30,477 endpoints
by the same random simulation, which is no proof. The flow's equivalence
target gave no answer after 873 s when run directly on the ECO netlist against
the patched RTL, because its guidance comes from the synthesis that made the
netlist, and the ECO netlist comes from the release's synthesis. ``make
eco1-equiv`` proves it in two steps through the release's synthesised netlist
with the same patch applied, both with the flow's own target: the patched RTL
against that netlist, then that netlist against the ECO netlist. Both pass on
both databases.

CI reproduced both databases exactly: a clean clone of 4824fff, with an
empty home folder, built release 1.0.1 (DEF ``9d96a1b6``) and the first ECO
(DEF ``52b59d27``) with the same checksums as the working copy (17 steps
passed, 46 min at four threads), and a clean clone of 88625eb built the
second ECO database (DEF ``5770a6dd``) and passed all 17 steps in 56 min.
A clean clone of 5972652, which only tidies the ECO's scripts, passed all 17
steps in 34 min at eight threads with the same ECO checksum.

Sign-off
--------

Whole run on the first database, ``signoff run signoff/urmia_cse_eco1.toml -j
8 --record`` in the working copy at commit 4824fff, 12:04 to 13:57 (113 min),
with 24 GB of swap added to the machine after two earlier attempts were
killed for memory (at ``-j 4`` with a clock report beside it, seven minutes
in, and at ``-j 8`` alone, when the rtl check's reader was killed):

  ``SIGNOFF FAIL urmia_cse_eco1 (not signed off): 28 passed; failed:
  electrical; not applicable: antenna, rebuilt, levels, faults, record``

* electrical: ``slew/func/SS`` and ``slew/shift/SS``, 5 pins over, worst
  ``eco1_cell2/A1`` 0.339 ns (at most 0.32), all on the port register's select
  net of lane 0 (``net16811``, driven by an INVx1), to which the ECO had added
  the AO32 of the new port bit 121.8 um away. The ECO's repair had not
  checked slew at all; its own estimate of that net read 0.400 ns.
* Passed: lock, placement, size, structure, grid, bench 16 of 16 on the
  patched bench, design, coverage 3 of 3 on the patched copy, frozen 6 of 6
  (ports, pins, pin order, outline and placement with the three removed
  gates excepted), equiv 6 of 6, crossings, lvs, gatesim, macros, parasitics,
  slack 36 of 36, corners, rtl 7 of 7 (4 of 80,682 points on random
  simulation), power, ir, drc, mutants 2 of 2 (the same six survivors as the
  release, none in the mark or the revision), routing, exceptions,
  constrained, clocks, sdc, goals 5 of 5.
* record: the first run of this configuration, so its 25 figures were
  written to ``runs/signoff.csv`` and not compared.

The mend (commit 88625eb): the repair stage now finds every net with a pin
of a new cell that breaks a slew or capacitance limit, and puts that net's
new loads behind a buffer at its driver, so the start's loads keep their
wires; any pin still over a limit stops the stage. The ECO's report now fails
on any pin over a limit at any corner and mode, and was seen to fail on the
first database (``slow func: Limits: 5 pins``). The second database has one
such buffer and no pin over a limit in the own report.

Partial run on the second database, ``signoff run
signoff/urmia_cse_eco1.toml -j 4 --only electrical,slack,frozen,goals
--record``, 15:06 to 15:25: frozen 6 of 6 (placement held, the three removed
gates excepted), electrical 13 of 13, slack 36 of 36 (setup +40.1 ps at func
SS, hold +8.0 ps at FF; shift setup +1,277.5 ps), and the ECO's three goals
met (27 cells added, 3 removed, 79 nets rerouted by sign-off's count, against
40, 5 and 80). The two goals of the specification's limits, throughput and
die area, need a whole run, so the goals check reported them unmeasured and
the run ended ``SIGNOFF FAIL`` on that alone. The run renewed the setup and
hold rows of ``urmia_cse_eco1`` in ``runs/signoff.csv``; the other 23 rows
are from the whole run on the first database.

The whole sign-off of the second database has not been run.

Own checks on the ECO database
------------------------------

Each ran on the second database with the targets of ``eco/eco1/eco1.mk``
(the same ones that ``make signoff`` runs after ``make eco1``):

=========================  ==================================================
Check                      Result
=========================  ==================================================
``eco1-equiv``             both steps prove equivalence (123 s and 148 s)
``eco1-scan-flush``        16 chains, 25,099 flops, the longest 1,663, pass
``eco1-scan-flush-timed``  pass at SS and FF with 0 timing-check rows
``eco1-targets``           every target passes: SLVT 10.1%, latency bounds 5
                           and 7 cycles on the patched copy, restart select
                           one stage with +60.5 ps, every bus segment on its
                           layers with no crossing; the utilisation and spine
                           figures are reports without a bound
``eco1-clock-report``      runs at three corners; ``clk`` at SS 24,920
                           registers, skew 54.3 ps
``eco1-power-sources``     the feed points drawn from the ECO's DEF equal the
                           committed ones
``eco1-views-check``       abstract 1,936 shapes of 1,855 pins; 6,820 arcs in
                           each functional model and 6,812 in each shift
                           model within 3.5 ps
``eco1-mark-mutants``      fails: 3 of 4 mutants caught, see below
=========================  ==================================================

Mutants of the mark and the revision
------------------------------------

Sign-off's mutant draw on the patched copy holds no mutant of the mark or the
revision, so ``make eco1-mark-mutants`` makes four by hand in copies of the
patched tree and runs five bench runs (workload, faults and three random
seeds) on each:

* mark stuck at 0: caught, 4 of 5 runs fail ("reissued command with reissue
  mark (bit 253) 0, expected 1");
* mark stuck at 1: caught, 5 of 5 ("new command with reissue mark 1");
* revision 0: caught, 5 of 5 ("ID reads 43530002, revision 0");
* mark from the slot lookup alone (``reissued = alloc_reissue``): survives
  all 12 bench runs. It differs from the design only when the slot lookup no
  longer finds the slot while the reissue waits in decode for its saved
  count. The dispatcher's rules allow that only through a DONE for that slot
  which does not name the queue's oldest command (the queue then enters
  error and the slot is freed). The bench has no such case, so this survivor
  stays in the check's list and the check fails; a directed case is the next
  step.

The check was seen to fail on a mutant that changes a comment only.

Not done
--------

* The whole sign-off of the second ECO database, and ``make signoff`` over
  both configurations from a clean checkout, so release 1.1 is not recorded.
* A bench case that catches the lookup-only mark (above).
* Two procedures of the ECO repeat ones of the flow's hooks: the marker
  parser of ``eco/eco1/route.tcl`` is that of ``flow/route_eco.tcl``, and the
  clock port walk of ``eco/eco1/place.tcl`` is that of
  ``flow/scan_stitch.tcl``. The hooks run their commands when sourced, so
  sharing the procedures means moving them into a file of their own under
  ``flow/``, which changes the stamps of the release's layout stages. That
  was left for a change that rebuilds the layout anyway.

Outcome
-------

The ECO was not released. The repairs that followed (``repair-lanes2``)
changed fetch, the register block and the lanes too deeply for an ECO, so
the RTL took interface revision 1 and the design was laid out anew. The
ECO's scripts stay in ``eco/eco1`` and run at commit 5972652, and the items
under Not done end with it. The lookup-only mark is the same design since
the freed-slot repair (``make window-check`` checks that in every run).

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
  of hold slack against a margin of 10 ps. No setup repair was needed.
* Global and detailed route of the 66 touched nets, incrementally: 0 markers,
  no net left open, no overflow added.
* Fill, supply connections, DEF, netlist, extraction and GDS.

Results
-------

==========================  =========  ===========  ==========================
Figure                      Goal       ECO          Release 1.0.1
==========================  =========  ===========  ==========================
Cells added                 at most 40 26           \-
Cells removed               at most 5  3            \-
Nets rerouted               at most 80 75           \-
Router markers              0          0            0
Global route overflow       no more    0 on the     0 by the same measure,
                                       ECO's touch  10 at the flow's own
                                                    global route
Setup, func SS              met        +41.96 ps    +43.56 ps
Hold, func FF               met        +9.78 ps     +9.99 ps
New paths, setup and hold   met        +176.9 ps,   \-
                                       +9.8 ps
Scan flush                  pass       16 chains,   16 chains, 25,091 flops
                                       25,099 flops
==========================  =========  ===========  ==========================

The timing figures are the ECO's own report on its extraction, one corner a
session, for the ECO and for the start database the same way. They are not
sign-off's figures. Setup at SS lost 1.6 ps on the same ``cmd_ready[0]`` path
to lane 0's command clock gate, with the same cell delays. The eight new flops
moved the register nearest the mean clock arrival, from which the port budgets
count, 1.64 ps later. The worst hold at FF is now a new scan hop. The ECO
counts 72 rerouted nets (26 new, 40 with other pins, 6 neighbours that the
router moved), and sign-off's frozen check counts 75, which is the figure
judged against the goal.

The final netlist compares equal to the patched synthesis on 30,477 endpoints
by the same random simulation, which is no proof. The flow's equivalence
target gave no answer after 873 s when run directly on the ECO netlist against
the patched RTL, because its guidance comes from the synthesis that made the
netlist, and the ECO netlist comes from the release's synthesis. ``make
eco1-equiv`` proves it in two steps through the release's synthesised netlist
with the same patch applied, both with the flow's own target: the patched RTL
against that netlist (139 s), then that netlist against the ECO netlist
(194 s). Both pass.

Sign-off's structure, bench, equiv and frozen checks ran on the ECO
configuration (``signoff run signoff/urmia_cse_eco1.toml --only
frozen,goals,bench,equiv,rtl,structure``) and passed: structure 7 of 7, bench
16 of 16 on the patched bench, equiv 6 of 6 against the patched RTL, frozen 4
of 4 (ports, pins, pin order, outline). The run was stopped before goals and
rtl had reported, to give memory to the release sign-off, so those two have
not been judged.

Not done
--------

* The whole sign-off of the ECO configuration, and ``make signoff`` over both
  configurations.
* The targets, the clock report, the power sources and the views on the ECO
  database. The timed scan flush ran on it (``make scan-flush-timed
  SCAN_DB=build/eco1/results/6_final.odb`` with its SPEF) and passed at SS and
  FF with no timing-check row, 16 chains of 25,099 flops, the longest 1,663.
* Mutants and coverage on the patched copy.
* The integration notes and the bus plan for revision 1, and CI for the ECO.
* The frozen table keeps only ports, pins, pin order and outline. No start
  cell moved, so placement with the three removed cells excepted could be held
  as well, and has not been tried.
* Two procedures of the ECO repeat ones of the flow's hooks: the marker
  parser of ``eco/eco1/route.tcl`` is that of ``flow/route_eco.tcl``, and the
  clock port walk of ``eco/eco1/place.tcl`` is that of
  ``flow/scan_stitch.tcl``. The hooks run their commands when sourced, so
  sharing the procedures means moving them into a file of their own under
  ``flow/``, which changes the stamps of the release's layout stages. That
  was left for a change that rebuilds the layout anyway.

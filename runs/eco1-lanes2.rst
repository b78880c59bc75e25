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

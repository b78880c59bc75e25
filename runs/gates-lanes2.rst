Clock gates by their registers, two lanes
=========================================

The whole sign-off of ``grid-lanes2`` failed one check, clocks: the port
registers of both lanes clocked up to 111 ps after the mean clock arrival at
SS, 78 ps at TT and 58 ps at FF, against the specification's port window of
45 ps. This run moves the clock gates that cause it. The RTL is frozen at
commit f3d0161 and is unchanged. The flow is that of commit fcfac71, at eight
threads. Two earlier builds of the same fix, at commits dcbd3c7 and 4db0ee0,
are described under Port buffers and Memory clock slew.

Cause
-----

The late registers were the 253 port registers of each lane, which drive
``cmd_data``. They sit behind the lane's port gate, whose enable follows
``cmd_ready`` through two gates of logic.

* The placer times with ideal clocks, where that enable has half the period
  to spare. It put the lane's port and command gates and the logic from
  ``cmd_ready`` to their enables beside the lane's port-valid register, at
  y = 176 to 185 um. The port registers and the ``cmd_ready`` pin are at the
  south edge (y = 19 to 29 um for the registers' middle).
* After the tree the gate's clock pin is about 150 ps ahead of its registers.
  The enable path then ran from the pin 185 um north and 150 um back south,
  through eight repeaters: 215 ps from the pin to the enable on the routed
  design, and -91.6 ps of slack at the tree step before any skew.
* The tree step then put four buffers ahead of each gate's clock pin (one for
  each 15 ps missed, at most four). The four added 104 ps at SS on the routed
  design, and the registers behind moved with them.
* The gates had also been resized into ICGx8DC, whose enable setup is 88 ps
  at SS in that path, against 45 to 50 ps for the gates without DC.

Fix
---

* ``flow/gate_enables.tcl`` runs after global placement. Each clock gate whose
  enable an input port reaches through logic alone goes to the middle of the
  registers it clocks, and the cells on those paths go to the gate.
  A port's own buffer stays at its pin. Legalisation sets the rest around the
  gate. It moved five gates: both lanes' port and command gates, and the
  reorder buffer's port gate (``axi_rvalid``), with 16 cells of their enables.
* The DC clock gates are left out of the cells that repair may use.
* The tree step adds a gate's skew buffers one at a time while its enable
  misses. A buffer that would set a port register behind the gate more than
  ``PORT_SKEW_BUDGET`` (25 ps) after the mean clock arrival is taken back.
* Before the tree, the net between each port (the clocks apart) and its buffer
  is marked to be left as it is by every later repair.
* The step that picks the memories' clock drivers follows inverters as well as
  buffers up the ungated tree, since on this placement the tree builder used
  an inverter pair.
* Each memory's clock buffer is the nearest register leaf's cell, but at
  least BUFx8 for one clock pin and BUFx12f for two.

Port buffers
------------

The first build of the moved gates (commit dcbd3c7) moved each port's buffer
to the gate with the rest of the enable's cells. Its whole sign-off run was
stopped after 33 minutes, when electrical failed 12 of 13: ``cmd_ready[1]``
drove an OR2 directly. The same happened when the buffer stayed at its pin:
the setup repair after the tree took the buffer out to gain on the path to
the gates. With the port nets marked to be left as they are (commit 4db0ee0),
the final netlist again has a buffer or inverter on every switching port;
the 72 ports on other cells are the constant outputs on tie cells, as in
``grid-lanes2``. That count is from a scratch script on the final database,
and the whole sign-off below judges it. The whole sign-off of commit 4db0ee0
passed electrical with 13 of 13.

Memory clock slew
-----------------

On the layout of commit 4db0ee0 the nearest register leaf to both of
prefetch bank 5's memories was a light one, and their clock buffers took its
cell, a BUFx3 each, for a 25 fF clock pin. Sign-off's TT timing of that run read 62.0 ps of
slew there, and the scratch timing on the flow's routes 62.1 ps, against the
specification's 60 ps. That run was stopped after 52 minutes, with lock,
design, size, placement, structure, bench, grid, coverage, crossings, equiv,
lvs, electrical, parasitics, slack and corners passed, and the memory
buffers got their floor (commit fcfac71). The same scratch timing reads at
most 39.0 ps at a memory clock pin on this layout.

Results
-------

Flow figures are the flow's own timing on its extracted routes; the port
register figures are from a scratch timing session on the same routes (not a
project check), with the registers that ports reach in one cycle.

=========================================  ===============  ===============  ==========
Figure                                     grid-lanes2      This run         Run
=========================================  ===============  ===============  ==========
Clock gates with skew buffers              8 (21 buffers)   none             flow
Gate enables, worst setup after the tree   +2.9 ps          +18.9 ps         flow
Hold cells after the tree                  15,665           10,347           flow
Global route overflow (tracks)             9                10               flow
Router markers after the route step        0                0                flow
Hold buffers of the route ECO              946              1,001            flow
Flow final setup, SS                       +23.1 ps         +42.4 ps         flow
Flow hold after the route step             +5.6 ps          +10.0 ps         flow
Port registers from the mean, SS           up to 111 ps     within 21.6 ps   scratch
Port registers from the mean, FF           up to 58 ps      within 13.0 ps   scratch
Memory clock slew, TT                      not read         at most 39.0 ps  scratch
Utilisation (flow)                         65%              65%              flow
=========================================  ===============  ===============  ==========

The grid-lanes2 port figures are sign-off's.

The whole sign-off on this layout is ``runs/signoff-gates-lanes2.rst``.

Not done
--------

* Global route still ends 10 tracks over its derated capacity, one track on
  each of ten gcells (M2 2, M3 1, M5 1, M6 6), the M6 ones mostly at the
  memory columns' edges. The router reports free tracks on all of them, and
  detailed routing ends with no marker.
* The hold repair of the route step still pads every path under 4 ps.

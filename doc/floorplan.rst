Floorplan
=========

The block is a 2:3 rectangle with the prefetch buffer in three columns of
memories on each side, the lanes in the spine between them, the reorder
buffer, fetch and page interface in a band along the north edge, and the
process monitor keep-out in the spine one third of the height below the north
edge. Every memory is placed by ``flow/macro_place.tcl``, which finds it by
master and generate index and places it relative to the core, so the same
script serves any outline and any ``NUM_LANES``. Coordinates below are in um
from the die's lower left corner, for the outline at two lanes.

Outline
-------

The core holds the synthesized cells and the memories at 58% utilisation.
The memories cover 26,779 um\ :sup:`2` by their LEF outlines (16 of
16.72 x 84, 12 of 8.36 x 33.6 and 4 of 8.36 x 28). At two lanes synthesis gives
118,645 cells of 16,417 um\ :sup:`2`, so the core is
(16,417 + 26,779) / 0.58 = 74,476 um\ :sup:`2`, which as a 2:3 rectangle on the
row and site grid is 224.21 x 336.15 um (75,368 um\ :sup:`2`). A margin of
about 2.2 um on each side makes the die 228.54 x 340.65 um. The flow sets
this outline as it stands, so that a later netlist with more cells fills the
same core more densely and the die stays inside its area limit.

======  ============  =====================  =====================
Lanes   Cells         Core (um)              Die (um)
======  ============  =====================  =====================
2       118,645       224.21 x 336.15        228.54 x 340.65
3       147,816       235.39 x 352.89        239.75 x 357.46
======  ============  =====================  =====================

The row for three lanes is from an earlier trial synthesis and is kept for
comparison only.

Prefetch buffer
---------------

The 16 ``fakeram_256x128`` stand in three rows of 84 um, 0.48 um apart, the
lowest 10 um above the core's south edge, so the rows span y = 12.19 to
265.15. Stacked flush, the top pins of one memory left the router markers on
M4 against the memory above it. Their pins
are all on one long edge. R0 turns them west and MY east, and these are the
only orientations used.

===========  ======  ===========  ============================
Column       x       Orientation  Holds
===========  ======  ===========  ============================
West outer   2.16    MY           low halves of banks 0, 1, 2
West middle  32.88   R0           high halves of banks 0, 1, 2
West inner   49.60   MY           bank 3, low below high
East inner   162.21  R0           bank 7, low below high
East middle  178.93  MY           high halves of banks 4, 5, 6
East outer   209.65  R0           low halves of banks 4, 5, 6
===========  ======  ===========  ============================

Bank ``B`` of the outer pairs is in row ``B mod 4``, counted from the south.
The outer column stands flush with the core edge, because a row piece narrower
than 14 um next to a memory gets no tap. The outer and middle columns face
each other across a 14 um pin channel. Rows stop 1.08 um from every memory,
so each channel keeps 11.8 um of rows, with taps, for the hold buffers and the
bank-row stations. The middle and inner columns stand back to back. The inner
columns leave their top slot empty, so the spine is 95.9 um wide below the top
row (x = 66.32 to 162.21) and 129.3 um wide beside it.

North band
----------

The reorder buffer, the queue state and the page-request table stand with
their tops 14 um below the core's north edge, which leaves a strip above them
for the R port register at the AXI pins and 31 um between them and the top
prefetch row for the side stations. Pairs face each other across a 15.68 um
channel and stand 32.4 um apart, back to back with the next pair.

A regfile has 212 pins 0.144 um apart on one 33.6 um edge. With 14 um
channels the router left 351 markers at two slices' pin edges, where an M5
strap pair of the core grid or an M5 track met the pins. The pair pitch of
32.4 um is six strap pitches and a whole number of M3 and M5 tracks, so every
pin edge meets straps and tracks alike, and the band is set so that each pin
edge lies about 2.5 um from the nearest strap pair and no M5 track crosses a
pin (``runs/route-lanes2.rst``).

=============================  ===================  =========  ===============
Memories                       Master               y          x (MY, R0)
=============================  ===================  =========  ===============
Reorder slices 0 and 1         fakeregfile_128x64   290.74     32.87, 56.91
Reorder slices 2 and 3         fakeregfile_128x64   290.74     65.27, 89.31
Queue state 0 and 1            fakeregfile_64x64    296.35     97.67, 121.71
Reorder slices 4 and 5         fakeregfile_128x64   290.74     130.07, 154.11
Reorder slices 6 and 7         fakeregfile_128x64   290.74     162.47, 186.51
Page-request table 0 and 1     fakeregfile_64x64    296.35     195.65, 218.01
=============================  ===================  =========  ===============

The queue state and the reorder buffer are centred on the die, under the AXI
pins, as long as the page-request table at the east edge leaves room. The
script stops with an error if the band is too low or too narrow for them.

The counter store stands in the top row east of the keep-out as two pairs of
``fakeregfile_128x64``, banks 0 and 1 at y = 181.15 and banks 2 and 3 at
y = 214.75, at x = 146.48 (MY) and 170.52 (R0), with its back to the east
middle column. The pairs take the band's 15.68 um channel and are set off the
M5 tracks, so both pin edges stand 2.1 to 3.0 um from an M5 strap pair, and
a 3 um corridor along each pin edge has no rows, because the files' tied and
buffered write inputs crowded the pins and left the router markers there
(``runs/repair-lanes2.rst``). The in-flight table and restart select take the space west of
the keep-out, which has no memory.

Keep-out
--------

The process monitor takes 40 x 30 um, centred left to right (x = 94.27 to
134.27) with its centre a third of the die height below the north edge
(y = 212.10 to 242.10). A hard placement blockage and routing blockages on M1
to M5 cover it with a 2 um margin, x = 92.27 to 136.27 and y = 210.10 to
244.10. The rows through it are split at the blockage before the taps go in,
so each row piece ends in an endcap 2 um from the monitor and no tap lands
inside. M6 and M7 cross it, and so do the M8 and M9 straps.

Pins
----

The prefetch columns stand on the west and east core edges and block M4
there, so the pins on those edges stay in the north band, above the top
prefetch row. Each range follows from the placed memories. Pins are one
track apart, which leaves room for three lanes under the spine.

====================================================  =====  =====  ============================================
Ports                                                 Edge   Layer  Range (um)
====================================================  =====  =====  ============================================
``axi_*``                                             north  M5     x = 32.89 to 194.84, over the reorder buffer
``page_*``                                            east   M4     y = 267.18 to 338.60
``cmd_*``, ``prog_*``                                 south  M5     x = 66.35 to 162.20, under the spine
``apb_*``, ``scan_*``, clocks, resets, ``test_mode``  west   M4     y = 267.18 to 338.51
====================================================  =====  =====  ============================================

Power grid
----------

=======  =========  ==============  ==========  ==========================================
Layer    Direction  Width (um)      Pitch (um)  Role
=======  =========  ==============  ==========  ==========================================
M1, M2   east       0.018           0.54        rails on every row
M5       north      0.12            5.4         straps, also over every prefetch memory
M5       north      0.12            1.08        six pairs over each regfile
M6       east       0.288           5.4         straps
M8       east       1.7             5.4         quadrant straps, VDD and VSS 2.7 apart
M9       north      1.7             5.4         quadrant straps and the block's pins
=======  =========  ==============  ==========  ==========================================

M7 carries no strap, so the buses keep it. M6 and M8 both run east to west in
this kit, so vias between them would lay an M7 bar along every M8 strap and
close M7 to the buses. The stacks to M8 start on the M5 straps instead, where
they cross an M8 strap of the same net, and pass M6 and M7 as small pads. A
stack keeps six rows of cuts, so that its M6 pad is 0.45 um tall, under the
0.64 um that the kit allows for M6. The M8 straps lie between the M6 pairs, so
that no M6 strap of the other net stands in the way of a stack. Via cuts are
0.08 um apart in the stacks and 0.114 um apart between M8 and M9, the least
pitches that the kit's spacing rules allow there.

M8 and M9 carry the bump current sideways, so they take the widest straps that
the spacing rule for wide metal (1 um) leaves on the 5.4 um pitch, which covers
63% of each layer. A regfile is only 8.36 um wide and would meet one or two
core straps of each net, so a grid of its own gives it six pairs at 1.08 um,
each with a stack to M8. These pairs keep 2.2 um clear of the regfile's pin
edge, on whichever side the orientation puts it. The prefetch memories meet
the core's M5 straps over them with their M4 supply pins. The rails and the
M5 straps stop at the keep-out's routing blockage, 2 um short of the monitor.

Clock tree
----------

``clk`` enters on the west edge in the north band. A trunk of ``BUFx12f``
buffers about 60 um apart takes it east along the band, down past the west
side of the keep-out and on to the mean position of its sinks, where the tree
starts. At two lanes that is four buffers over 164 um, from y = 268.1 at the
pin to (102.2, 206.1). The trunk is legalized and then held in
place, because the tree builder otherwise pulls free clock buffers to its
root. The memories' clock pins are taken off the clock before the tree is
built, so there is no separate memory tree. Afterwards each memory gets a
buffer of its own at its clock pins, of the same cell as the nearest ungated
register leaf and fed from the net above that leaf, so the memory sits at the
registers' depth. The cell is at least BUFx8 for one clock pin and BUFx12f
for two: a BUFx3 from a light leaf once gave a memory 62 ps of clock slew at
TT, over the 60 ps allowed. A memory clock pin takes 25 fF, and two of them hung on a
leaf net slowed its edge past 300 ps. ``pclk`` gets a small tree of its own from its pin.

Before the tree, the net between each port other than the clocks and the
buffer that placement put on it is marked to be left as it is. Setup repair
after the tree had once taken out the buffer of ``cmd_ready[1]`` to gain on
the path to the lane's clock gates, and the port then drove logic directly.

Clock wires are estimated on M4 and M5, the layers the tree is routed on.
After the tree the functional constraints are read again with the tree marked
as built, so that the port budgets count from the mean clock arrival. Setup
is then repaired on the tree's own latencies, and hold over both corners, in
place of the stock repair of the step.

Each clock gate drives a few hundred registers, so the tree builder sets its
clock pin about 150 ps ahead of them, and its enable loses that much of the
period. The placer times with ideal clocks and does not see it. Left to
itself, it put each lane's port and command gates, and the logic from
``cmd_ready`` to their enables, beside the lane's port-valid register, about
150 um north of the port registers that the gates clock and of the
``cmd_ready`` pins on the south edge. The enable path then crossed more than
300 um of wire, and the gates needed four buffers ahead of their clock pins,
which set the port registers 111 ps after the mean clock arrival, against the
specification's port window of 45 ps. So after global placement
(``flow/gate_enables.tcl``) each gate whose enable an input port reaches
through logic alone goes to the middle of the registers it clocks, and the
cells on those paths go to the gate, all but the port's own buffer, which
stays at its pin. This moves five gates: the two lanes'
port and command gates and the reorder buffer's port gate.

Setup repair after the tree holds ``scan_en`` at 0, as sign-off does in the
functional mode, and may resize the gates, though not into the DC gates,
whose enable setup is about 85 ps at the slow corner against 45 to 50 ps for
the others. A gate whose enable still misses then gets buffers ahead of its
clock pin, one at a time, unless the port registers behind it would then
clock more than 25 ps after the mean (``PORT_SKEW_BUDGET``). Copies of the
gates placed by their registers would put the clock pins deeper, but their
enables then fan out across the spine and lose more than the copies gain, so
the gates are left as the RTL has them. The clock step reports the gates'
enable and test enable checks apart from the register ends.

Stations
--------

The wide buses of the prefetch buffer run between registers that the RTL
names (see ``doc/bus_plan.rst``), and three groups of them are put in place
before the main placement and held there while the rest is placed:

* Each bit of a bank read register stands just off the memory pin that feeds
  it, in the pin channel, or in the spine for the inner column.
* Each bit of a bank-row station stands in its pin channel level with the
  highest memory pin that it writes there.
* Each bit of a side station stands just above the top of the prefetch
  columns, over the bank-row bit that it feeds.

Their clock gates stand at the centre of the bits they clock. Left to the
placer, the read registers and stations landed in the spine, and the read and
write data then crossed the columns on M6, the only signal layer across a
column that runs east and west. The first global route overflowed by 2,211
tracks there. With the stations in place it ends about 70 tracks over
(``runs/route-lanes2.rst``).

Scan chains
-----------

Every flop but the 15 synchroniser first stages becomes the scan flop of the
same drive and flavour after the floorplan. After the first global placement
the flops on ``clk`` are cut into 15 bands of equal count from the south, and
the flops on ``pclk`` form chain 15. The bus stations are put in their places
(see Stations below) before the chains are ordered. Each chain runs east along the upper half
of its band and back west along the lower half, so both its ends are near the
scan pins. At two lanes the ``clk`` chains hold 1,660 or 1,661 flops and chain
15 holds 186. ``scan_chains.tsv`` beside the placed database lists every
chain in order. The scan flops have QN only, so the data inverts at every
stage.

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
127,060 cells of 18,216 um\ :sup:`2`, so the core is
(18,216 + 26,779) / 0.58 = 77,578 um\ :sup:`2`, which as a 2:3 rectangle on the
row and site grid is 227.39 x 341.01 um. A margin of 2.16 um (eight rows) on
each side makes the die 231.74 x 345.44 um. The flow derives the outline from
the netlist it is given, so it follows the RTL until the outline is frozen.

======  ============  =====================  =====================
Lanes   Cells         Core (um)              Die (um)
======  ============  =====================  =====================
2       127,060       227.39 x 341.01        231.74 x 345.44
3       147,816       235.39 x 352.89        239.75 x 357.46
======  ============  =====================  =====================

Prefetch buffer
---------------

The 16 ``fakeram_256x128`` stand in three rows of 84 um, the lowest 10 um
above the core's south edge, so the rows span y = 12.19 to 264.19. Their pins
are all on one long edge. R0 turns them west and MY east, and these are the
only orientations used.

===========  ======  ===========  ============================
Column       x       Orientation  Holds
===========  ======  ===========  ============================
West outer   2.16    MY           low halves of banks 0, 1, 2
West middle  32.88   R0           high halves of banks 0, 1, 2
West inner   49.60   MY           bank 3, low below high
East inner   165.39  R0           bank 7, low below high
East middle  182.11  MY           high halves of banks 4, 5, 6
East outer   212.83  R0           low halves of banks 4, 5, 6
===========  ======  ===========  ============================

Bank ``B`` of the outer pairs is in row ``B mod 4``, counted from the south.
The outer column stands flush with the core edge, because a row piece narrower
than 14 um next to a memory gets no tap. The outer and middle columns face
each other across a 14 um pin channel. Rows stop 1.08 um from every memory,
so each channel keeps 11.8 um of rows, with taps, for the hold buffers and the
bank-row stations. The middle and inner columns stand back to back. The inner
columns leave their top slot empty, so the spine is 99.1 um wide below the top
row (x = 66.32 to 165.39) and 132.5 um wide beside it.

North band
----------

The reorder buffer, the queue state and the page-request table stand with
their tops 14 um below the core's north edge, which leaves a strip above them
for the R port register at the AXI pins and 31 um between them and the top
prefetch row for the side stations. Pairs face each other across a 14 um
channel and stand back to back with the next pair.

=============================  ===================  =========  ===============
Memories                       Master               y          x (MY, R0)
=============================  ===================  =========  ===============
Reorder slices 0 and 1         fakeregfile_128x64   295.58     39.07, 61.43
Reorder slices 2 and 3         fakeregfile_128x64   295.58     69.79, 92.15
Queue state 0 and 1            fakeregfile_64x64    301.20     100.51, 122.87
Reorder slices 4 and 5         fakeregfile_128x64   295.58     131.23, 153.59
Reorder slices 6 and 7         fakeregfile_128x64   295.58     161.95, 184.31
Page-request table 0 and 1     fakeregfile_64x64    301.20     198.83, 221.19
=============================  ===================  =========  ===============

The queue state and the reorder buffer are centred on the die, under the AXI
pins, as long as the page-request table at the east edge leaves room. The
script stops with an error if the band is too low or too narrow for them.

The counter store stands in the top row east of the keep-out as two pairs of
``fakeregfile_128x64``, banks 0 and 1 at y = 180.19 and banks 2 and 3 at
y = 213.79, at x = 151.39 (MY) and 173.75 (R0), with its back to the east
middle column. The in-flight table and restart select take the space west of
the keep-out, which has no memory.

Keep-out
--------

The process monitor takes 40 x 30 um, centred left to right (x = 95.87 to
135.87) with its centre a third of the die height below the north edge
(y = 215.30 to 245.30). A hard placement blockage and routing blockages on M1
to M5 cover it with a 2 um margin, x = 93.87 to 137.87 and y = 213.30 to
247.30. The rows through it are split at the blockage before the taps go in,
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
``axi_*``                                             north  M5     x = 39.07 to 192.67, over the reorder buffer
``page_*``                                            east   M4     y = 266.19 to 343.44
``cmd_*``, ``prog_*``                                 south  M5     x = 66.32 to 165.39, under the spine
``apb_*``, ``scan_*``, clocks, resets, ``test_mode``  west   M4     y = 266.19 to 343.44
====================================================  =====  =====  ============================================

Power grid
----------

=======  =========  ==============  ==========  =====================================
Layer    Direction  Width (um)      Pitch (um)  Role
=======  =========  ==============  ==========  =====================================
M1, M2   east       0.018           0.54        rails on every row
M5       north      0.12            5.4         straps, also over every memory
M6       east       0.288           5.4         straps
M8       east       1.6             10.8        quadrant straps, VDD and VSS 5.4 apart
M9       north      1.6             10.8        quadrant straps and the block's pins
=======  =========  ==============  ==========  =====================================

M7 carries no strap, so the buses keep it. M6 and M8 both run east to west in
this kit, so vias between them would lay an M7 bar along every M8 strap and
close M7 to the buses. The stacks to M8 start on the M5 straps instead, where
they cross an M8 strap of the same net, and pass M6 and M7 as small pads. The
M8 straps lie midway between the M6 pairs, at an offset of 2.7 um, so that no
M6 strap of the other net stands in the way of a stack. Via cuts are 0.08 um
apart in the stacks and 0.114 um apart between M8 and M9, the least pitches
that the kit's spacing rules allow there. The memories' M4 supply pins meet
the M5 straps over them. The rails and the M5 straps stop at the keep-out's
routing blockage, 2 um short of the monitor.

Clock tree
----------

``clk`` enters on the west edge in the north band. A trunk of ``BUFx12f``
buffers about 60 um apart takes it east along the band, down past the west
side of the keep-out and on to the mean position of its sinks, where the tree
starts. At two lanes that is four buffers over 169 um, from y = 267.2 at the
pin down x = 90.7 to (112.4, 210.6). The trunk is legalized and then held in
place, because the tree builder otherwise pulls free clock buffers to its
root. The memories' clock pins are sinks of the register tree, so there is no
separate memory tree. ``pclk`` gets a small tree of its own from its pin.

Clock wires are estimated on M4 and M5, the layers the tree is routed on.
After the tree the functional constraints are read again with the tree marked
as built, so that the port budgets count from the mean clock arrival. Setup
is then repaired on the tree's own latencies, and hold over both corners, in
place of the stock repair of the step.

Each clock gate drives a few hundred registers across the spine, so the tree
builder sets its clock pin about 200 ps ahead of the registers that launch
its enable, and the enable loses that much of the period. Copies of the gates
placed by their registers would put the clock pins deeper, but their enables
then fan out across the spine and lose more than the copies gain, so the
gates are left as the RTL has them. The clock step reports the gates' enable
and test enable checks apart from the register ends.

Scan chains
-----------

Every flop but the 15 synchroniser first stages becomes the scan flop of the
same drive and flavour after the floorplan. After the first global placement
the flops on ``clk`` are cut into 15 bands of equal count from the south, and
the flops on ``pclk`` form chain 15. Each chain runs east along the upper half
of its band and back west along the lower half, so both its ends are near the
scan pins. At two lanes the ``clk`` chains hold 1,801 or 1,802 flops and chain
15 holds 153. ``scan_chains.tsv`` beside the placed database lists every
chain in order. The scan flops have QN only, so the data inverts at every
stage.

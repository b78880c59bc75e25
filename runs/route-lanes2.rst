route-lanes2
============

The first pass to GDS at two lanes, on the RTL of commit f3d0161 and the
flow of commit d059189. ``make final`` runs every stage from the synthesized
netlist at eight threads in about seven minutes, detailed routing included.
The figures are the stages' own reports at the slow corner, functional mode,
with ``scan_en`` held at 0 from global routing on.

Global route
------------

The route of `grt-lanes2`_ overflowed by 2,211 tracks on M6 over the prefetch
columns. Moving only the bank read registers and the bank-row stations into
the pin channels made it worse (5,042 tracks), because the scan chains had
been ordered while those flops were still in the spine, so that every chain
link to them crossed a column. The stations are now placed before the chains
are ordered, the side stations stand above the columns over the bits they
feed, and each station's clock gate stands at the centre of its bits.

=================================  ============  =====  =====  =====
Global route                       Overflow      M6     WNS    Hold
=================================  ============  =====  =====  =====
`grt-lanes2`_, stations in spine   2,211         2,020  -178   -13.3
Read registers in the channels     5,042         4,403  -424   -60.4
Stations before the scan order     453           401    -332   -10.9
Side stations above the columns    71            68     +3.9   +4.4
Rows 0.48 um apart (9eff6bd)       73            49     -46.3  +3.4
Gate skew (79fa331)                67            50     +19.0  +1.9
Hold margin 5 ps (d059189)         63            46     +16.6  +7.6
=================================  ============  =====  =====  =====

The router stops with ``63 gcell edges exceed the adjusted capacity by 63
tracks; all have free tracks``. The last overflow lies one to three tracks
deep along the column edges on M6 and by the keep-out's north-west corner
on M2 and M4. Detailed routing was started on it, although the plan asks for
a global route with no overflow first, and it finished with no marker. This
remains an open item.

Detailed route
--------------

With the north band laid out as before, the router left 351 markers on M4 at
the pin edges of two reorder buffer slices, and three rounds of ripping up
the nets with markers brought that only to 317. Two other layouts of the band
moved the markers to other slices. A regfile has 212 pins 0.144 um apart on
one edge, and an M5 strap pair of the core grid or an M5 track through a pin
left the router no clean way out of them. The pairs now stand six strap
pitches apart with 15.68 um channels and the band is set so that no pin edge
meets a strap pair within 2 um and no M5 track crosses a pin. The last 18
markers lay where the top pins of one prefetch memory met the one above, and
the rows of memories now stand 0.48 um apart.

====================  =======  ==================
Layout                Markers  Where
====================  =======  ==================
Band as planned       351      two slices' pins
Band moved 3.1 um     174      three slices' pins
Six strap pitches     18       memory row joints
Rows 0.48 um apart    0
====================  =======  ==================

Clock tree
----------

The memories' clock pins come off the clock before the tree and each memory
gets its own buffer, fed from the net above the nearest ungated leaf. Hung on
the leaf nets themselves, their 25 fF pins slowed a leaf's edge to 309 ps
and spread the memory clocks over 220 ps. Setup repair now holds ``scan_en``
at 0, since its 25,000 scan selects had taken the whole repair.

=======================================  ==============  ===================
Figure                                   Memory on leaf  Own memory buffer
=======================================  ==============  ===================
Hold cells after the tree                11,732          9,490
Before memory inputs                     2,565           1,560
Register latency, slow (ps)              not split       425.8 to 484.3
Register skew, slow (ps)                 not split       58.6
Memory latency, slow (ps)                359.5 to 580.3  326.4 to 495.8
Worst clock slew, slow (ps)              309.1           99.5
=======================================  ==============  ===================

The second column's figures are on the final database of commit 9eff6bd
with its extracted parasitics (``make clock-report``). The register skew covers every register,
gated or not.

Clock gate enables
------------------

With the flow of commit 9eff6bd the final report missed setup at two ends
only, both clock gate enables of lane 0: the command gate by 18.9 ps and the
port gate by 3.9 ps. Both enables follow ``cmd_ready``, whose budget leaves
450 ps inside the block, and each gate's clock pin sits about 210 ps earlier
in the tree than the registers it clocks. The registers behind them had
485 ps (command to port register) and 103 ps (port register to the
``cmd_data`` outputs) to spare. After the tree's setup repair, a gate whose
enable still misses now gets up to four ``BUFx2`` before its clock pin, and
setup repair runs again. The command and port gates of both lanes took three
or four, from enable slacks of -38 to -71 ps after the first repair.

Final database
--------------

After the clock gate step the final report read hold -0.5 ps at one memory
write pin, a bank-row station bit into bank 7, on the extracted routes, where
global route had left +1.9 ps on its estimate. Global route now repairs hold
to 5 ps over the estimate (3,817 hold buffers there).

==========================  ==================  ==================  ==================
Figure                      Commit 9eff6bd      Gate skew 79fa331   Hold margin 5 ps
==========================  ==================  ==================  ==================
Synthesized cells           118,645             118,645             118,645
Placed cells                144,247             144,247             144,247
Hold cells after the tree   9,490               13,211              13,211
Router markers              0                   0 after one rip-up  0
Setup WNS (slow)            -18.9 ps            +33.6 ps            +25.9 ps
Setup TNS (slow)            -21.8 ps            0                   0
Hold (fast)                 +0.9 ps             -0.5 ps             +6.1 ps
==========================  ==================  ==================  ==================

The buffers before the gates' clock pins make the clock gate step a use of
skew: on the last database the registers' latency at the slow corner spans
431.5 to 561.5 ps (130.0 ps), the lanes' command and port registers being
the late ones, where the first tree spread them over 58.6 ps.

Not checked here: sign-off's own timing, DRC and LVS (see the sign-off
record), and the shift mode's timing after routing. The SLVT share, the
utilisation, the scan flush, the clock figures and the equivalence of the
routed netlist are in the sign-off record of the same layout. The tool's lines are in
``tools/logs/route-lanes2.txt``.

.. _grt-lanes2: grt-lanes2.rst

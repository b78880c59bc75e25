grt-lanes2
==========

First global route, on the clock tree of `cts-lanes2-gates`_, to judge
whether detailed routing can start. ``make grt`` runs the step with signals
on M2 to M7, the clock on M4 to M7 and every layer's capacity cut by a
quarter for detailed routing. Before routing, the step stops unless the
keep-out's routing blockages still cover M1 to M5 and leave M6 and M7 open,
which they did. The step's own timing repair is skipped, so the figures show
the tree as it was built. The target fails on any overflow.

Overflow
--------

The route did not converge. Overflow fell from 186,644 tracks after the
first routes to 2,767 after ten rounds, and then by about 1% a round, and
the router ended at round 25 of 30 with 2,211 tracks over on 1,981 gcell
edges. Given 100 rounds it ended by itself at round 19 with 2,110. Every
overflowing edge still has free tracks below the quarter kept for detailed
routing, and 0.2% of the die is above what detailed routing can fill.

=====  ==========  ==========  =====  ========
Layer  Capacity    Demand      Use    Overflow
=====  ==========  ==========  =====  ========
M2     1,209,027   276,390     22.9%  69
M3     1,831,542   675,346     36.9%  0
M4     1,363,257   565,995     41.5%  112
M5     1,969,762   524,681     26.6%  3
M6     1,203,074   510,680     42.4%  2,020
M7     1,481,333   525,986     35.5%  7
Total  9,057,995   3,079,078   34.0%  2,211
=====  ==========  ==========  =====  ========

The congestion map is ``build/flow/reports/asap7/urmia_cse/lanes2/5_1_grt_congestion.png``,
with a copy at ``build/flow/5_1_grt_congestion.png``. It shows each 4 um tile
by its most used layer, with memories and the keep-out in grey unless they
overflow.

* 93% of the M6 overflow lies over the prefetch columns, at x = 30 to 60 um
  in the west and x = 150 to 200 um in the east, and spreads over their whole
  height. The memories block M1 to M4, so M6 is the only horizontal layer
  over a column. Both the bank read data and the bank write data cross the
  columns there: the bank read registers and the bank-row stations were
  placed in the spine, not in the pin channels (see the measured positions
  in the bus plan). That is about 2,000 horizontal wires on each side, on a
  layer that also carries the M6 straps.
* The tightest spot is at (167.6, 9.1) um, at the foot of the east inner
  column beside the last command pins, where lane 1's command port registers
  stand.
* The keep-out shows no overflow on M6 or M7 over it.

Timing on global routes
-----------------------

Slack in ps at the slow corner, parasitics from the global routes, with
``scan_en`` free as the flow has it. The last two rows hold it at 0 as
sign-off does, on a second route of the same database that ended with 2,223
tracks over.

================================  ======  =========
Ends                              WNS     TNS
================================  ======  =========
Every end                         -204.1  -168,029
Register ends of ``clk``          -177.8  not split
Clock gate enables (41)           -117.1  -728
Clock gate test enables (41)      -123.9  -3,213
Hold, both corners                -15.1   -212
Every end, ``scan_en`` held at 0  -178.2  -58,699
Hold, ``scan_en`` held at 0       -13.3   -200
================================  ======  =========

The worst end of all is a scan select pin of the APB handshake's held data,
reached from ``scan_en`` under the crossings' one-period bound, as at the
clock tree. The worst register ends of ``clk`` are in the lanes' carry-save
multiplier stages (``u_destination.carry_save_carry``). Hold was met after
the tree on placement parasitics and misses by 15.1 ps on the global routes,
because no repair runs in this step.

Decision
--------

Detailed routing was not started. The overflow is two thousand tracks and
does not converge, and setup misses by 178 ps at the registers, far more than
a few tens of ps. The overflow comes from where the stations of the bank
buses stand, so the next step is in placement: hold the bank-row stations and
the bank read registers in their pin channels, as the bus plan has them, and
take the bank write data down the columns on M5 and M7. Routing can start
again once the global route ends without overflow.

Not run: the step's own repair at global route, detailed routing, antenna
repair (the router found no antenna violations) and extraction. The tool's
lines are kept in ``tools/logs/grt-lanes2.txt``.

.. _cts-lanes2-gates: cts-lanes2-gates.rst

cts-lanes2
==========

First clock tree and hold repair, on the placement of `ci-lanes2`_, to count
the hold cells that the memories take. The step runs with the project's two
hooks: ``flow/cts_trunk.tcl`` before the tree and ``flow/cts_hold.tcl``
after it, with the stock repair of the step skipped.

* ``clk`` enters on the west edge at y = 267 um. Four buffers take it 169 um
  east along the north band, down past the west side of the monitor keep-out
  and to the mean position of its sinks at (112.4, 210.6), where the tree
  starts. The memories' clock pins hang on the same tree as the registers.
* Clock wires are estimated on M4 and M5. The router notes that it prices the
  trunks by the layers they will be routed on in any case.
* After the tree the functional constraints are read again, so that the port
  budgets count from the mean clock arrival. Hold is then repaired over both
  corners with no extra margin, and the cells are legalized.

Results
-------

=====================================  ================================
Clock tree, clk                        26,931 sinks, 1,639 buffers, 11 to 12 levels
Latency and skew, clk                  368.5 to 389.3 ps, 20.8 ps
Latency and skew, pclk                 99.2 to 101.1 ps, 2.0 ps
Hold before repair                     -54.8 ps, TNS -23,663 ps, 1,691 ends
Hold cells                             7,747
Before memory inputs                   1,017, on 684 of the 4,504 inputs
Before scan inputs                     2,835
Before other register inputs           3,895
Hold after repair                      +0.7 ps
Setup WNS and TNS after repair         -403.4 ps, -177,393 ps
Cells, taps and memories apart         167,113 (157,713 placed)
Standard-cell area                     23,332 um2 (64% with the memories)
=====================================  ================================

The memories take about one hold cell for every four inputs, not the five
for each input that the plan allowed, so the hold cells add 7,747 cells in
all where the plan expected about 22,500. The worst hold ends before repair
were the AXI R port registers, whose input budget counts from a register at
the mean arrival while the port registers sit 66 ps later in the tree. The
tool's lines are kept in ``tools/logs/cts-lanes2.txt``.

The largest setup skew of ``clk``, 209 ps, is at the clock gate of a lane's
command stage, whose clock pin sits 197 ps into the tree against 405 ps at
the registers that drive its enable. Enable paths into clock gates lose that
much of the period, which the RTL or a gate placed deeper in the tree has to
make up.

First try
---------

The first run read the constraints again with the tree still counted as
unbuilt. The port budgets then counted from the ideal clock edge, so every
input missed hold by about the latency of the tree, and repair padded them
all. The trunk buffers had also been pulled by the tree builder to the root
of the tree, next to each other. We now mark the tree as built before the
constraints are read, and hold the trunk buffers where they are legalized.

=======================  =============  ===========
Figure                   First try      Fixed
=======================  =============  ===========
Hold WNS before repair   -429.1 ps      -54.8 ps
Hold TNS before repair   -5,547,176 ps  -23,663 ps
Ends missing hold        29,141         1,691
Hold cells               23,472         7,747
Before memory inputs     1,342          1,017
Setup WNS after repair   -436.9 ps      -403.4 ps
=======================  =============  ===========

Not checked: routing, extracted parasitics, the shift mode and the early
check on this database. The clock tree step is not part of CI yet.

.. _ci-lanes2: ci-lanes2.rst

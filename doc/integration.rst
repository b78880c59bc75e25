Urmia-CSE integration notes
===========================

Urmia-CSE is placed once in each compute quadrant. These notes give what the
quadrant and its link partners must provide for the block to meet its targets.

Link partners and resets
------------------------

* The NoC router on the north edge, the translation agent on the east edge and the
  dispatcher on the south edge share ``rst_n`` with the block. No response to a
  request made before a core reset may arrive after it.
* ``rst_n`` and ``presetn`` may be asserted and released at any time, together or
  alone. Both edges are synchronised inside the block. Both domains are out of reset
  at most 8 ``pclk`` cycles after the later of the two is released.
* ``test_mode`` and ``scan_en`` are 0 in operation. They are static in each mode.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - External input and output delay
   * - ``axi_*``
     - north
     - ``clk``
     - 330 ps
   * - ``page_req_*``, ``page_rsp_*``
     - east
     - ``clk``
     - 495 ps
   * - ``cmd_*``, ``prog_*``
     - south
     - ``clk``
     - 450 ps
   * - ``apb_*``
     - west
     - ``pclk``
     - 4 ns
   * - ``scan_*``
     - west
     - 10 ns in ``shift``
     - 4 ns

Delays count from the mean arrival of the clock at the block's registers. Each port
is modelled with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.

Throughput conditions
---------------------

The block issues two descriptors per cycle at two lanes when the link partners keep
the conditions of the interface note, section Performance:

* the memory system returns one beat per cycle, with the first beat of a read at most
  120 cycles after the request;
* the dispatcher accepts a command on each port in every cycle and reports its DONE
  at most 18 cycles later;
* software keeps at least six queues of each lane busy, with doorbells of at least 45
  descriptors on average, an even number each.

Power
-----

We assume that the quadrant's bumps are 16 um pads, 50 um apart for each rail, with
VDD and VSS in a checkerboard. The block's M9 straps are 1.7 um wide at 5.4 um for each
net, so a pad covers two or three of them. The block is flat, and the static drop of
the block and of the quadrant's own supply add up against the 3% limit a rail, so the
quadrant must budget its own drop from the block's figure for the bump offset it
chooses. The block needs these feeds:

* Every bump pad joins each M9 strap of its rail that passes under it, along the
  pad's whole width. With one contact a pad, at its centre, the block drops 4.22% on
  VDD and 3.13% on VSS.
* Each rail is fed near the north-east corner of the die, where the page-request
  table sits at (222.2, 310.3) um. No pad fits east of x = 220.5 um, so at some
  offsets one rail's nearest pad lies 48 to 57 um from that table, and the drop there
  reaches 3.68%. A rail with a pad centred within 27 um of the table stays at or
  below 1.90%. Where the quadrant's array leaves a rail's nearest pad farther than
  27 um from the table, the quadrant either adds a pad of that rail in the die's
  north-east corner, centred at (220.5, 331.5) um, which brought the two worst
  offsets to 2.59%, or chooses an offset whose figures below fit its budget.

The block's figures at the typical corner on the sustained workload (269.8 mW) are
below, with the offset of the bump array from the assumed one, whose first VDD pad
is centred at (25, 25) um from the die's lower left corner. The share is the worse
rail's part of the 3%. The runs and the places of the worst points are in the power
note, section Results.

==============  ============  ========  ========  ==================
Case            Offset (um)   VDD drop  VSS drop  Share of 3%
==============  ============  ========  ========  ==================
Assumed         (0, 0)        2.63%     1.85%     88%
Half pitch x    (25, 0)       1.57%     3.12%     104%, over
Half pitch y    (0, 25)       2.84%     1.33%     95%
Half pitch xy   (25, 25)      1.90%     2.75%     92%
Corner VDD      (-4.4, 10.3)  3.68%     1.54%     123%, over
Corner VSS      (20.6, 35.3)  1.51%     3.59%     120%, over
Corner VDD fed  (-4.4, 10.3)  2.59%     1.54%     86%
Corner VSS fed  (20.6, 35.3)  1.51%     2.59%     86%
Single point    (0, 0)        4.22%     3.13%     141%, over
==============  ============  ========  ========  ==================

Views
-----

The quadrant receives the block as the views below, all made by ``make views``
from the final database of the flow and written to ``build/views/``. We made
the figures in this section with ``make views`` and ``make views-check`` on the
final database of the ``lanes2`` flow at commit 48124b5, whose stage stamps
match the files of that commit. ``build/views/record.txt`` names the commit and
the layout of each build.

==============================  ===================================================
File                            Content
==============================  ===================================================
``urmia_cse.gds``               layout, with the cells' and memories' layouts merged
``urmia_cse.lef``               abstract: pins, supply pins and obstructions
``urmia_cse.v``                 netlist without taps, fill and decaps
``urmia_cse_physical.v``        netlist with every cell and the supply connections
``urmia_cse_ss.spef``,          parasitics at each corner
``_tt.spef``, ``_ff.spef``
``urmia_cse_func.sdc``,         constraints of each mode, in one file each
``urmia_cse_shift.sdc``
``urmia_cse_func_ss.lib``,      timing models of functional mode
``_tt.lib``, ``_ff.lib``
``urmia_cse_shift_ss.lib``,     timing models of shift mode
``_ff.lib``
==============================  ===================================================

How they are made
~~~~~~~~~~~~~~~~~

* The GDS is a copy of the flow's own ``6_final.gds``, which the flow has
  already merged with the cells' and memories' layouts. The regfiles have no
  layout of their own and stay empty cells in it.
* The abstract is the router's LEF abstract of the final database. Its pins are
  the placed pins, with their side, layer and shape. ``VDD`` and ``VSS`` are
  pins on the M9 straps that the quadrant joins (1.7 um wide at 5.4 um).
  Obstructions follow the layout with nearby shapes merged.
* The monitor keep-out is an opening on M1 to M5 over the whole blockage,
  x = 92.27 to 136.27 and y = 210.10 to 244.10. The routing blockages there are
  taken off a copy of the database before the abstract is written, since they
  would come out as obstructions. Merging would also close the keep-out on M6
  and M7, so a second abstract with every shape as drawn gives those two layers
  over the keep-out (30% of it on M6 and 25% on M7).
* The netlists are written from the final database. The logical one leaves out
  taps, fill and decaps, as the equivalence netlist does.
* ASAP7 has one set of extraction rules, so the three SPEF files are the flow's
  extraction of the final database under the name of each corner.
* Each mode's constraints are read on the routed design with the slow and fast
  corners loaded, as the flow reads them after the tree. The register that each
  clock's budgets count from is written into the SDC as the reference pin, the
  SIGNOFF_MODE condition takes its sign-off reading, and the clocks are
  propagated. The file sources nothing. Read alone at SS, the mode's own SDC
  picks its reference registers at that corner only, and the worst setup slack
  of ``clk`` then reads 43.56 ps against 42.75 ps with the hand-off SDC.
* Each timing model is written in a session with one corner loaded, because
  with several loaded the fast model takes the slow clock-to-output delays. It
  reads a copy of the mode's SDC whose ``set_driving_cell`` leaves out the clock
  ports (``urmia_cse_MODE_model.sdc``), since the driver would count into every
  arc.

========  ==================================================  ============  ============
Clock     Reference register                                  Mean at SS    Mean at FF
========  ==================================================  ============  ============
``clk``   ``g_lane[1].u_lane.decode_data[58]$_DFF_P_``        428.6 ps      241.8 ps
``pclk``  ``u_regs.u_doorbell_fifo.entries[0][2]$_DFFE_PP_``  143.3 ps      81.0 ps
========  ==================================================  ============  ============

Both modes give the same reference registers on this layout.

The models' setup and hold checks carry the derates of the SDC. Their
clock-to-output delays carry none, because the quadrant's own
``set_timing_derate -cell_delay`` applies to the model as to any cell. An
output's pin capacitance in a model is that of its net inside the block, so
the delay tables count it into the load.

Check
~~~~~

``make views-check`` holds the views to the layout:

* Every pin shape of the abstract must lie on the DEF pin of the same name and
  layer, on the same side of the block. M1 to M5 must be open over the keep-out
  (the DEF's placement blockage), and M6 and M7 neither empty nor blocked whole
  there.
* Each model is compared with a timing session on the routed netlist with the
  SPEF of its corner and the same SDC. The session reads every port delay as 0
  against the ideal edge of the port's clock, without the reference pin, sets
  the clock uncertainty to 0, and leaves out feedthroughs. Per port and edge it
  reports the setup and hold requirement of the data inputs and the late and
  early clock-to-output delay of the outputs, against the port's own clock.
  Data inputs get a 20 ps slew in place of the driver, whose delay would count
  into the requirement, and outputs a 5 fF load.

The asynchronous resets ``rst_n`` and ``presetn`` are left out. They are bounded
by ``set_max_delay -ignore_clock_latency``, which no model carries. Arcs of a
port to the other clock are also left out, for the same reason.

``make views-self-test`` moves one LEF pin (``axi_arvalid``, 20 um south) and
checks the slow functional model as the fast one. The check must fail on each.

Tolerance
~~~~~~~~~

A model's figure and the session's differ by the terms below, at the operating
point of the check (clock slew 0, data slew 20 ps, load 5 fF).

=====================  =====================  =================================
Term                   Inputs                 Outputs
=====================  =====================  =================================
Slew interpolation     0 ps                   0 ps
Load interpolation     none                   at most 3.19 ps
Port net               at most 2.0 ps         none
Table rounding         0.005 ps               0.005 ps
=====================  =====================  =================================

* Every constraint table of the models has breakpoints at 0 and 20 ps, and
  every delay table one at a clock slew of 0, so no slew is interpolated.
* An output's delay is interpolated on the load between two breakpoints. The
  error of a linear interpolation is at most (L - L0)(L1 - L)/2 times the
  curvature, which we estimate from the slope change of the neighbouring
  segments of each table. The worst is 3.19 ps at SS (``axi_araddr[7]``, 5.31 fF
  between 1.44 and 11.52 fF), 1.98 ps at TT and 1.50 ps at FF.
* The models' setup requirements are up to 2.0 ps below the session's on
  inputs with a long net inside the block. The gap grows with the port's pin
  capacitance: under 0.2 ps below 3 fF, a median of 1.0 ps at 6 to 10 fF and
  1.9 ps above 10 fF, the same at every corner, and it ends at 2.0 ps. This
  term was measured on this layout, not derived. Hold differs by at most
  0.93 ps.

The larger column gives 3.2 ps, so the tolerance is 3.5 ps. A model of the
wrong corner is tens of picoseconds off on nearly every arc.

=========  ======  ======  ======  ======  =============
Model      Setup   Hold    Late    Early   Arcs compared
=========  ======  ======  ======  ======  =============
func SS    -1.99   +0.93   +0.92   -1.02   6812
func TT    -1.99   +0.44   +0.56   -0.49   6812
func FF    -1.99   +0.29   +0.57   -0.38   6812
shift SS   -1.99   -0.01   +0.92   -1.02   6804
shift FF   -1.99   +0.01   +0.57   -0.38   6804
=========  ======  ======  ======  ======  =============

The table gives the largest difference of model minus layout, in ps, for each
kind of arc.

Known limits
~~~~~~~~~~~~

* The memories have a typical view only, so every corner times them with their
  typical tables and the SDC's 10% derate. Figures that rest on a memory path are
  estimates.
* The three SPEF files hold the same parasitics, as the kit has one set of
  extraction rules.
* The models leave out exceptions with ``-through`` or ``-to``, so the bounds
  between ``clk`` and ``pclk`` and the reset bounds must come from the SDC.
  The check does not compare the feedthrough arcs from ``apb_paddr`` and
  ``apb_penable`` to ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``.
* The cause of the port net term in the setup requirements was not found.
* M6 and M7 over the keep-out are checked for coverage only, not shape by shape
  against the DEF.

Urmia-CSE integration notes
===========================

Urmia-CSE is placed once in each compute quadrant. These notes give what the
quadrant and its link partners must provide for the block to meet its targets.

Pins
----

Every signal pin is a 0.084 x 0.024 um rectangle that touches one die edge, on
M4 along the west and east edges and on M5 along the north and south edges.
Each pin is centred on a routing track of its layer, and neighbouring pins are
at least one track (0.048 um) apart. Each edge serves one group of ports, as
the first table shows. The pins were placed next to the logic they
serve, so the bits of a bus are not in order along the edge, and the ranges of
the ports of one edge overlap. The position of every bit is in the abstract
and in the DEF.

Positions are pin centres in um, measured from the die's lower left corner
with the block in R0. The die is 228.54 x 340.65 um.

=====  =====  ====  ====================  =====================================================
Edge   Layer  Pins  Range (um)            Ports
=====  =====  ====  ====================  =====================================================
north  M5     630   x = 32.89 to 194.84   AXI read
east   M4     196   y = 267.18 to 338.60  page request and response
south  M5     908   x = 66.35 to 162.20   command lanes and progress reports
west   M4     119   y = 267.18 to 338.56  clocks, resets, APB, scan and ``test_mode``
=====  =====  ====  ====================  =====================================================

=========================  ========================  =====  =========  =====  =====  ====================
Interface                  Port                      Width  Direction  Side   Layer  Range (um)
=========================  ========================  =====  =========  =====  =====  ====================
Clocks and resets          ``clk``                   1      input      west   M4     y = 268.14
Clocks and resets          ``rst_n``                 1      input      west   M4     y = 325.60
Clocks and resets          ``presetn``               1      input      west   M4     y = 327.85
Clocks and resets          ``pclk``                  1      input      west   M4     y = 332.94
APB                        ``apb_pwdata[31:0]``      32     input      west   M4     y = 330.16 to 338.41
APB                        ``apb_paddr[11:0]``       12     input      west   M4     y = 333.18 to 338.56
APB                        ``apb_pwrite``            1      input      west   M4     y = 335.10
APB                        ``apb_prdata[31:0]``      32     output     west   M4     y = 335.34 to 336.83
APB                        ``apb_pslverr``           1      output     west   M4     y = 336.97
APB                        ``apb_penable``           1      input      west   M4     y = 338.22
APB                        ``apb_pready``            1      output     west   M4     y = 338.27
APB                        ``apb_psel``              1      input      west   M4     y = 338.32
AXI read                   ``axi_rresp[1:0]``        2      input      north  M5     x = 32.89 to 32.94
AXI read                   ``axi_arburst[1:0]``      2      output     north  M5     x = 32.99 to 194.56
AXI read                   ``axi_arsize[2:0]``       3      output     north  M5     x = 33.04 to 194.22
AXI read                   ``axi_rid[6:0]``          7      input      north  M5     x = 33.13 to 33.42
AXI read                   ``axi_rlast``             1      input      north  M5     x = 33.47
AXI read                   ``axi_rdata[511:0]``      512    input      north  M5     x = 38.56 to 187.02
AXI read                   ``axi_arid[6:0]``         7      output     north  M5     x = 53.77 to 55.74
AXI read                   ``axi_arlen[7:0]``        8      output     north  M5     x = 57.95 to 194.51
AXI read                   ``axi_rvalid``            1      input      north  M5     x = 77.00
AXI read                   ``axi_araddr[63:0]``      64     output     north  M5     x = 106.48 to 194.84
AXI read                   ``axi_arvalid``           1      output     north  M5     x = 113.53
AXI read                   ``axi_arready``           1      input      north  M5     x = 113.77
AXI read                   ``axi_aruser[19:0]``      20     output     north  M5     x = 141.61 to 150.68
AXI read                   ``axi_rready``            1      output     north  M5     x = 145.36
Page request and response  ``page_rsp_data[63:0]``   64     input      east   M4     y = 267.18 to 338.60
Page request and response  ``page_req_data[127:0]``  128    output     east   M4     y = 267.23 to 337.93
Page request and response  ``page_rsp_valid``        1      input      east   M4     y = 304.57
Page request and response  ``page_req_ready``        1      input      east   M4     y = 322.24
Page request and response  ``page_req_valid``        1      output     east   M4     y = 322.57
Page request and response  ``page_rsp_ready``        1      output     east   M4     y = 338.17
Command lanes              ``cmd_data[511:0]``       512    output     south  M5     x = 66.35 to 162.20
Command lanes              ``cmd_ready[1:0]``        2      input      south  M5     x = 131.05 to 141.08
Command lanes              ``cmd_valid[1:0]``        2      output     south  M5     x = 144.35 to 144.54
Progress reports           ``prog_data[383:0]``      384    input      south  M5     x = 67.84 to 151.60
Progress reports           ``prog_valid[3:0]``       4      input      south  M5     x = 130.24 to 130.38
Progress reports           ``prog_ready[3:0]``       4      output     south  M5     x = 130.43 to 130.67
Scan                       ``scan_out[15:0]``        16     output     west   M4     y = 267.18 to 332.51
Scan                       ``scan_in[15:0]``         16     input      west   M4     y = 267.23 to 334.48
Scan                       ``scan_en``               1      input      west   M4     y = 268.09
Test                       ``test_mode``             1      input      west   M4     y = 318.40
=========================  ========================  =====  =========  =====  =====  ====================

The supply pins are the block's M9 straps, which run north over the whole
core, from y = 2.15 to 338.32.

======  ======  =====  ==========  ==========  ==================
Supply  Straps  Layer  Width (um)  Pitch (um)  Centres (um)
======  ======  =====  ==========  ==========  ==================
VDD     41      M9     1.70        5.40        x = 6.86 to 222.86
VSS     42      M9     1.70        5.40        x = 4.16 to 225.56
======  ======  =====  ==========  ==========  ==================

The three tables were generated by ``scripts/pin_table.py`` from
``results/asap7/urmia_cse/lanes2/6_final.def``, the final DEF of the lanes2
flow at commit 48124b5, identical to the one that the release's clean-checkout
sign-off built (``runs/signoff-release.rst``). The script stops with an error when a pin does not lie on
exactly one die edge, when a port belongs to no interface, or when the bits of
a bus have gaps or mix sides, layers or directions.

Keep-out
--------

The process monitor takes 40 x 30 um in the spine, x = 94.27 to 134.27 and
y = 212.10 to 242.10 in R0. The block keeps a 2 um margin around it, so its
keep-out box is x = 92.27 to 136.27 and y = 210.10 to 244.10. The box is a
hard placement blockage, and the database also holds routing blockages on M1
to M5 over it. The final DEF carries the placement blockage only, so a
quadrant flow that reads the block's DEF must add the M1 to M5 blockages
itself.

No cell of the block is placed in the box, and the block has no wire or via on
M1 to M5 inside it. The rails and the M5 straps stop at its edge. Above M5 the
block uses the box as follows.

========  =============  =================  ============  =================
Layer     Signal wires   Supply straps      Area covered  Tracks left empty
========  =============  =================  ============  =================
M1 to M5  none           none               0             all
M6        560 nets       12, 0.288 um wide  30.4%         23 of 531
M7        599 nets       none               24.6%         40 of 687
M8        none (closed)  14, 1.7 um wide    61.8%         none for signals
M9        none (closed)  17 (supply pins)   63.3%         none for signals
========  =============  =================  ============  =================

* On M6 the signal wires take 40.3% of the track length over the box
  (9,420 um). 436 of the 531 east-west tracks carry some signal wire, 72 lie
  next to a strap, and 23 are empty over the whole width. The signal wires cross
  the box's west edge 332 times and its east edge 247 times, and 41 of them run
  straight through the whole 44 um.
* The M6 straps are six VDD and VSS pairs, 0.288 um wide, with centres at
  y = 213.27 and 213.66, and every 5.4 um up to 240.27 and 240.66. They are the
  only supply shapes below M8 over the box.
* On M7 the signal wires take 49.2% of the track length (11,488 um). 647 of
  the 687 north-south tracks carry some signal wire and 40 are empty. The wires
  cross the south edge 388 times and the north edge 467 times, and 78 run
  straight through the whole 34 um. M7 has no strap.
* Wires of one clock net lie over the box on M6, and of three on M7.
* Inside the box there are 2,095 vias between M6 and M7 and 96 via arrays
  between M8 and M9, and no via below M6.

Inside the box the quadrant therefore has M1 to M5 to itself. On M6 and M7 it
can use only the gaps between the block's wires, which the abstract gives as
drawn over the box (section Views). We measured these figures on the same DEF
as the pin tables, with ``scripts/keepout_wiring.py`` (the DEF and the flow's
``scan_chains.tsv`` as arguments), which is a measurement and not a check. It counts wire centrelines inside the box, and for the area it takes each
signal wire at its layer's default width and each strap at its own. The tracks are those of the DEF,
0.064 um apart on M6 and M7. A track counts as next to a strap when a
minimum-width wire on it would come closer than 0.032 um to the strap.

Orientations
------------

The block may be placed in R0, MX, MY or R180 (N, FS, FN and S in DEF). A
rotation by 90 degrees would turn its rows and every one of its wires across
the kit's fixed routing directions, so R90, R270 and their mirrors are not
allowed. The abstract states no SYMMETRY, so the quadrant's floorplan must
restrict the orientations itself.

MX swaps the north and south edges, MY swaps the west and east edges, and
R180 does both. The positions of the Pins tables become x' = 228.54 - x under
MY and R180, and y' = 340.65 - y under MX and R180.

===========  =================  ==========  =================  ==========  ====================  =====================
Orientation  North edge         East edge   South edge         West edge   Keep-out box (um)     ``clk`` pin
===========  =================  ==========  =================  ==========  ====================  =====================
R0 (N)       AXI                page        command, progress  west group  y = 210.10 to 244.10  west edge, y = 268.14
MX (FS)      command, progress  page        AXI                west group  y = 96.55 to 130.55   west edge, y = 72.51
MY (FN)      AXI                west group  command, progress  page        y = 210.10 to 244.10  east edge, y = 268.14
R180 (S)     command, progress  west group  AXI                page        y = 96.55 to 130.55   east edge, y = 72.51
===========  =================  ==========  =================  ==========  ====================  =====================

The west group holds the clocks, resets, APB, scan and ``test_mode``. The
keep-out is centred left to right (x = 92.27 to 136.27), so MY leaves it where
it is. MX moves it from a third of the height below the north edge to a third
above the south edge.

``clk`` enters 72.51 um from the north edge, in the north band. Inside the
block a trunk of buffers takes it east along the band and down the west side
of the keep-out to the root of the tree, near (102.2, 206.1) in R0. The trunk
turns with the block, so the insertion delays of section Clocks hold in every
orientation. Only the place where the quadrant must bring the clock changes,
as the table shows. ``pclk`` enters 7.71 um from the north edge in R0 and MY,
and from the south edge in MX and R180.

The die is not a whole number of track pitches, so a mirror also shifts the
phase of the pins and of the supply pins against the block's origin.

========================  ==================  ==================  ==================  ==================
Grid                      R0                  MX                  MY                  R180
========================  ==================  ==================  ==================  ==================
M4 pins (west and east)   y = 0.012 + 0.048k  y = 0.032 + 0.048k  y = 0.012 + 0.048k  y = 0.032 + 0.048k
M5 pins (north, south)    x = 0.012 + 0.048k  x = 0.012 + 0.048k  x = 0.001 + 0.048k  x = 0.001 + 0.048k
VSS straps on M9          x = 4.16 + 5.4k     x = 4.16 + 5.4k     x = 2.98 + 5.4k     x = 2.98 + 5.4k
VDD straps on M9          x = 6.86 + 5.4k     x = 6.86 + 5.4k     x = 5.68 + 5.4k     x = 5.68 + 5.4k
========================  ==================  ==================  ==================  ==================

Coordinates are in um from the lower left corner of the placed block. For a
mirrored copy the quadrant must redo the following:

* The link partners go to the edges of the orientation table.
* The clocks are routed to the pins where the orientation puts them.
* The copy's origin is offset so that its pins fall on the quadrant's own M4
  and M5 tracks, by 20 nm in y for MX and R180 and by 11 nm in x for MY and
  R180, modulo 0.048 um.
* Under MY and R180 the bump and M9 grid is shifted by 1.18 um (modulo
  5.4 um) against that of an R0 copy, or the copy's origin is offset by as
  much, so that the pads meet the block's straps as section Power assumes.
* Under MX and R180 the monitor goes into the mirrored keep-out.

A mirror changes no wire length inside the block, so the port budgets, the
clock figures and the timing models stay as they are.

Link partners and resets
------------------------

The NoC router on the north edge, the translation agent on the east edge and
the dispatcher on the south edge share ``rst_n`` with the block. No response
to a request made before a core reset may arrive after it, because the block
forgets its outstanding reads and page requests in that reset.

========================  ==============  ============================================  ==============================================
Reset                     Domain          In reset from                                 Out of reset at
========================  ==============  ============================================  ==============================================
``rst_n``, active low     core, ``clk``   the second ``clk`` edge after it is seen low  the second ``clk`` edge after it is seen high
``presetn``, active low   APB, ``pclk``   the second ``pclk`` edge after it is seen     the second ``pclk`` edge after it is seen
                                          low                                           high, or one edge later
========================  ==============  ============================================  ==============================================

The edge that first samples the new level counts as the first. The APB release
can come one ``pclk`` edge later because it also waits for the core clock's view
of ``presetn``. The quadrant must keep these rules:

* Both resets are asynchronous and may be asserted and released at any time,
  together or alone. Both edges of each are synchronised in two stages inside
  the block, so the quadrant may drive them from any clock. Inside the block
  each reset pin is timed only to its synchronisers, within 900 ps and without
  a hold check.
* At power-up both resets must be asserted together at least once, for at
  least four ``pclk`` cycles, so that the crossings between the domains start
  from a known state.
* Both domains are out of reset at most 8 ``pclk`` cycles after the later of
  the two resets is released. This holds at the ``clk`` period of 900 ps.
* While a domain is in reset its ports neither take nor offer a transfer.
  ``axi_arvalid``, ``axi_rready``, ``page_req_valid``, ``page_rsp_ready``,
  ``cmd_valid`` and ``prog_ready`` are 0 during a core reset, and
  ``apb_pready`` is 0 during an APB reset.
* ``test_mode`` and ``scan_en`` are 0 in operation and static in each mode.

The APB side reaches the core through a register handshake and a doorbell
FIFO. Their state is cleared only while both domains are in reset together,
and a reset of one domain alone leaves it as it is.

================================  ==============================================================
Case                              Outcome
================================  ==============================================================
Core reset alone                  Every queue returns to its reset state (disabled, no error,
                                  indices 0, ring size 8, epoch 0). Every in-flight slot is
                                  freed, and outstanding reads and page requests are forgotten.
                                  ``PROTOCOL_ERROR`` is cleared. Ring base and PASID are held in
                                  SRAM and are undefined until software writes them.
APB access during a core reset    An access that starts while the APB side sees the core in
                                  reset completes in its first access cycle with
                                  ``apb_pslverr`` = 1. A write has no effect and a read
                                  returns 0. The APB side sees the start and end of a core
                                  reset up to 3 ``pclk`` cycles after the core does.
Access or doorbell accepted       Carried out exactly once, at once if the core is running or
before a reset of one domain      after the core reset ends. An access waiting in the
                                  handshake when a core reset begins is performed after it.
APB reset alone                   Clears only the APB port's own state. The access in progress
                                  is abandoned on the APB side. If the core had already taken
                                  it, the core performs it once and its reply is discarded.
Both resets overlap               The crossing state is cleared on both sides, and neither
                                  domain leaves reset until both sides have cleared it.
================================  ==============================================================

Clocks
------

``clk`` (900 ps, 1.11 GHz) and ``pclk`` (10 ns) are asynchronous to each
other. Both enter on the west edge (section Pins). The block bounds every path
between them itself, so the quadrant need not balance one against the other.
In shift mode both run at 10 ns (section Scan).

We ran ``make clock-report`` on the final database and SPEF of the lanes2 flow
at commit 48124b5 at each corner, with the functional SDC and propagated clocks. The
SDC's derates (0.95 early, 1.05 late) and its ``BUFx2_ASAP7_75t_R`` driver on
every input, the clock pins included, apply.

======  ======  =========  ===========================  =====  =====  ==========  ====================
Clock   Corner  Registers  Insertion, late (ps)         Skew   Slew   Reference   Port registers from
                           min, mean, max               (ps)   (ps)   (ps)        the reference (ps)
======  ======  =========  ===========================  =====  =====  ==========  ====================
clk     SS      24,912     441.6, 464.9, 495.9          54.3   48.6   428.6       -21.7 to +28.5
clk     TT      24,912     319.5, 335.9, 359.0          39.5   34.0   309.8       -15.0 to +21.3
clk     FF      24,912     246.2, 262.0, 279.6          33.4   29.4   241.8       -13.0 to +16.2
pclk    SS      194        153.7, 154.6, 155.2          1.5    32.6   143.3       -0.8 to +0.6
pclk    TT      194        110.2, 111.7, 112.6          2.5    21.7   103.7       -1.4 to +0.8
pclk    FF      194        85.2, 87.2, 88.3             3.1    16.3   81.0        -1.7 to +1.0
======  ======  =========  ===========================  =====  =====  ==========  ====================

The reference is the mean over all registers of the clock of the arrival
midway between early and late. Slew is the worst at a register clock pin. The
port registers are the 1,754 registers on ``clk`` and 186 on ``pclk`` that a
data input reaches or that launch to an output. The 32 memory clock pins hang
on buffers of their own beside the register tree and are left out of the
table.

Every external delay of section Port timing counts from the clock's reference.
The SDCs pass it as the reference pin of each ``set_input_delay`` and
``set_output_delay``, at the register whose largest offset from the mean over
the corners loaded is the smallest (section Views names both registers). The block's own
timing covers the offsets of its port registers from that mean.

The quadrant's clock tree must therefore treat the block's ``clk`` pin as a
sink with an insertion delay of 428.6 ps at SS, 309.8 ps at TT and 241.8 ps at
FF, and clock the link partners' registers at the block's reference time. The
same holds for ``pclk``, with 143.3, 103.7 and 81.0 ps, where the 4 ns budgets
leave far more room. Any difference between a partner's clock and the block's
reference, at any corner, comes out of the budgets of section Port timing:

* A partner clocked late shortens the time left for the block's inputs by the
  difference.
* A partner clocked early shortens the time left for the block's outputs. Its
  data can also reach the block's inputs earlier than the zero minimum input
  delay assumes, which eats into the block's hold margin.

The insertion delay of ``clk`` grows by a factor of 1.77 from FF to SS
(241.8 to 428.6 ps). A quadrant tree balanced to it at one corner stays
balanced at the others only if its own delay to the partners scales the same
way, so the balance must be checked at all three corners.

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

* the memory system returns one beat per cycle, with the first beat of each read at
  most 110 cycles after its AR is taken, as seen at the port, or later only while R
  carries a beat in every cycle from then until that first beat;
* the dispatcher accepts a command on each port in every cycle and reports its DONE
  at most 18 cycles later;
* software keeps at least six queues of each lane busy, with doorbells of at least 45
  descriptors on average, an even number each.

Scan
----

The block has 16 scan chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 14 hold the flops on ``clk``, cut into 15 bands of
equal count from the south at the first placement, and chain 15 holds the flops on ``pclk``. No chain
mixes the clocks. The scan flops have QN only, so the data inverts at every
stage, and a chain with an odd number of flops delivers ``scan_in`` inverted.
The 15 synchroniser first stages are plain flops outside the chains. In the
RTL ``scan_out`` is 0, and the chains exist only in the layout and in the
netlists written from it.

=====  =======  =====  ==========  ===================  ====================
Chain  Clock    Flops  Output      ``scan_in`` y (um)   ``scan_out`` y (um)
=====  =======  =====  ==========  ===================  ====================
0      clk      1,660  true        267.23               267.18
1      clk      1,660  true        267.28               267.32
2      clk      1,661  inverted    267.47               267.56
3      clk      1,660  true        267.61               267.52
4      clk      1,660  true        267.66               267.37
5      clk      1,661  inverted    267.76               267.71
6      clk      1,660  true        267.85               267.80
7      clk      1,660  true        267.90               267.42
8      clk      1,661  inverted    268.00               267.95
9      clk      1,660  true        268.04               268.19
10     clk      1,660  true        269.34               269.29
11     clk      1,661  inverted    276.40               274.48
12     clk      1,660  true        286.81               284.46
13     clk      1,660  true        307.84               302.08
14     clk      1,661  inverted    328.43               315.23
15     pclk     186    true        334.48               332.51
=====  =======  =====  ==========  ===================  ====================

The chain lengths are from the chain record ``scan_chains.tsv`` that the
flow's stitch step wrote beside the lanes2 final database, 25,091
flops in all. The pin positions are from its final DEF, with the block in R0.
A chain of n flops shows its first known value at ``scan_out`` after exactly n
shifts, so a full load of every chain takes 1,661 shift cycles, 16.61 us at
the 10 ns shift period.

Shift mode is timed with ``constraints/urmia_cse_shift.sdc``, which sets
the following.

======================================  ===============================================
Item                                    Setting
======================================  ===============================================
``clk``, ``pclk``                       10 ns each, ``pclk`` rising 5 ns after
                                        ``clk``
``test_mode``                           1, so the resets bypass their synchronisers
``scan_en``                             1, so every scan flop takes its scan input
                                        and every clock gate is open
``rst_n``, ``presetn``                  held at 1 by the tester
Input and output delay                  at most 4 ns and at least 0, from the
                                        reference of the clock of the logic behind
                                        the port
Ports on ``pclk``                       APB, ``presetn``, ``scan_in[15]``,
                                        ``scan_out[15]``
Ports on ``clk``                        every other port
Clock uncertainty                       27 ps setup, 8 ps hold
Between ``clk`` and ``pclk``            timed as synchronous clocks, with no
                                        exception
Driver, load, derates                   as in functional mode
======================================  ===============================================

In functional mode ``scan_in[14:0]``, ``scan_out[14:0]``, ``scan_en`` and
``test_mode`` have a budget of 450 ps against ``clk``, and ``scan_in[15]`` and
``scan_out[15]`` 4 ns against ``pclk``. They carry no function there.

The tester must drive both clocks from one source in shift and in capture, with
``pclk`` rising half a shift period (5 ns) after ``clk``, and must drive the ``pclk``
ports (``scan_in[15]``, APB, ``presetn``) against ``pclk``'s edge and the others
against ``clk``'s. The scan flops check setup and hold on their functional input
whatever ``scan_en`` selects, and 117 paths run from flops of one clock into flops
of the other. With both clocks in phase, 77 of them from ``pclk`` to ``clk`` miss
hold by up to 260 ps at SS, because the ``clk`` tree's insertion delay is a few
hundred picoseconds longer than that of ``pclk``. With the offset, every one of them
has at least 4.38 ns of setup and 4.74 ns of hold at SS and FF on the final
database of release 1.0.1.

A capture cycle must keep the same order: a ``clk`` pulse, then a ``pclk`` pulse half a
period later, or one clock alone. A capture that pulses both clocks together meets
these paths with ``D`` selected and can capture wrong data in the ``clk`` flops fed
from ``pclk``. With the offset, the 117 paths with ``scan_en`` at 0 have at least
4.38 ns of setup and 4.74 ns of hold on the same database (``make
scan-crossings SCAN_CROSSING_CAPTURE=1``), so the layout of this release meets it.
Capture itself is not part of sign-off: no pattern set exists, and only shift is
timed and simulated.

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

Interface revision 1
--------------------

ECO 1 makes interface revision 1 (interface note, section Interface revision
1) on the routed database of release 1.0.1 (``make eco1``, record
``runs/eco1-lanes2.rst``). For the quadrant it changes the following. The
figures are from that ECO database and its views (``make eco1-views`` into
``build/eco1/views``, the same fourteen files as the release's, made the
same way, one corner a session).

=============================  =================================================
Item                           Revision 1
=============================  =================================================
Pins, outline, pin order       unchanged, as sign-off's frozen check shows
``cmd_data[253]``,             driven by each lane's port register through a
``cmd_data[509]``              BUFx2 at the pin, like every other command bit,
                               so they get the same output arcs as their
                               neighbours in place of a constant 0
``cmd_data[255:254]``,         still 0
``cmd_data[511:510]``
``ID``                         reads 0x4353_0102 (revision 1, two lanes)
Scan chains                    chains 0, 1 and 4 hold 1,662 flops and chain 2
                               holds 1,663, the others as in release 1.0.1;
                               a full load takes 1,663 shift cycles, two
                               more than before
Clocks, supply, keep-out       unchanged; eight flops more on the ``clk`` tree
Abstract                       the same 1,855 pins in the same 1,936 shapes,
                               keep-out open
Timing models                  ``cmd_data[253]`` and ``cmd_data[509]`` gain
                               the rising-edge arcs from ``clk`` that their
                               neighbours have: 6,820 arcs in each functional
                               model and 6,812 in each shift model, eight more
                               than release 1.0.1's. At SS the first entry of
                               the rise table reads 567.3 ps for bit 253 and
                               524.2 ps for bit 509, against 528.5 ps for
                               bit 252. ``cmd_data[255:254]`` and
                               ``[511:510]`` keep no arc.
=============================  =================================================

``make eco1-views-check`` passed on these views: every LEF pin on its DEF
pin with the keep-out open, and each of the five models within 3.5 ps of the
routed netlist with its parasitics at the model's corner, on every arc. The
port budgets of the views count from the register nearest the mean clock
arrival, which with the new flops is another register
(``g_lane[1].u_lane.decode_data[38]`` in place of ``[58]``), so the port
arcs of the block moved by a picosecond or two; the quadrant takes the new
models whole rather than patching the old ones.

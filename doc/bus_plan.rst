Bus plan
========

Six buses are wider than 64 bits. Each runs between registers of the RTL,
called stations here, and each station is a bank of flops behind its own
clock gate where the RTL has one. The prefetch columns block M1 to M4, so
over a column a bus can run only on M5 and M7 (north) or M6 (east). The
monitor keep-out blocks M1 to M5, and only M6 and M7 cross it. The figures
below are for two lanes, on the frozen die of 228.54 x 340.65 um.

Each figure is marked as planned or as measured. Station positions are
measured on the final database of `route-lanes2`_ and give the median flop
(the lanes' registers of both lanes together) and the span that holds 80% of
the flops. The bank read registers, the bank-row stations and the side
stations are put in place by ``flow/stations.tcl`` before the main placement
(see the floorplan note, section Stations).

Stations
--------

.. list-table::
   :header-rows: 1
   :widths: 12 8 30 22 28

   * - Bus
     - Bits
     - Station (RTL register)
     - Planned place
     - Measured median and 80% span (um)
   * - AXI R
     - 512
     - R port register ``u_rob.port_data``
     - north strip above the reorder buffer
     - (114.3, 331.0), x 41 to 183, y 321 to 336
   * - Drain, west
     - 512
     - side station ``u_rob.g_station[0].station_data``
     - north band, west of centre
     - (25.5, 270.9), x 18 to 34, y 266 to 276
   * - Drain, west
     - 512
     - bank-row station ``u_pfb.g_station[0].held_data``
     - west pin channels
     - (25.5, 196.4), x 21 to 30, y 144 to 249
   * - Drain, east
     - 512
     - side station ``u_rob.g_station[1].station_data``
     - north band, east of centre
     - (201.9, 273.2), x 194 to 211, y 269 to 277
   * - Drain, east
     - 512
     - bank-row station ``u_pfb.g_station[1].held_data``
     - east pin channels
     - (202.8, 196.6), x 198 to 207, y 143 to 250
   * - Bank read
     - 8 x 256
     - bank read register ``u_pfb.g_bank[B].read_register``
     - pin channel of bank B
     - beside their memory pins, x 22 to 206, y 21 to 202
   * - Bank read
     - 8 x 256
     - lane queue ``g_lane[L].u_lane.u_queue.g_entry[E].stored_data``
     - lower spine
     - (108.8, 76.1), x 89 to 127, y 21 to 110
   * - Command
     - L x 256
     - command register ``g_lane[L].u_lane.command_data``
     - lower spine, above the pins
     - (134.1, 10.3), x 66 to 160, y 5 to 75
   * - Command
     - L x 256
     - port register ``g_lane[L].u_lane.port_data``
     - at the south pins
     - (134.7, 8.4), x 65 to 160, y 4 to 64
   * - Progress
     - 4 x 96
     - port register ``u_progress.port_*``
     - at the south pins
     - (159.3, 10.3), x 144 to 192, y 4 to 191
   * - Progress
     - 4 x 96
     - station ``u_progress.station_*``
     - lower spine, below the progress unit
     - (158.9, 93.7), x 140 to 192, y 6 to 203
   * - Page request
     - 128
     - request register ``u_fault.request_*``
     - page interface, north band east
     - (142.0, 218.4), x 137 to 206, y 197 to 315

Some bits never change and have no flop: the bank read register holds 240
of its 256 bits, the command port 253, a progress report 93 of 96 and the
page request 79 of 128. The R port register and both drain stations take
every bit.

The latency bounds fix the number of stations. The R beat reaches its bank
write in 5 edges against a bound of 6, through the R port register, the
reorder buffer, the side station and the bank-row station. A bank read
reaches ``cmd_valid`` in 8 edges against 9. Each path therefore has room for
one more station at most, and until one is added every segment below must
fit in one period by repeaters and layers alone.

Repeater spacing
----------------

We take the spacing that gives the least delay per length for a BUFx4 at the
slow corner, from the kit's wire values for each layer. The buffer has
28.8 ps of intrinsic delay, 1.62 kOhm of drive and 0.51 fF of input. The
best spacing is the square root of its delay into its own input (29.6 ps)
over 0.4 rc.

=====  ==========  =========  ============  =============  ===========
Layer  R (Ohm/um)  C (fF/um)  Spacing (um)  Delay (ps/um)  250 um (ps)
=====  ==========  =========  ============  =============  ===========
M4     20.3        0.189      140           0.74           186
M5     19.3        0.172      150           0.68           171
M6     11.9        0.176      190           0.61           152
M7     12.5        0.147      200           0.54           135
=====  ==========  =========  ============  =============  ===========

These are planned figures. No segment is longer than about 300 um, so a
wire needs one or two repeaters at most. The repeaters of a bus that runs
over a column must stand in the pin channels or the spine, because the
columns have no rows. The router's own repair places them today, and their
measured count and the longest wire between two stages of each segment are
given under Post-route slack.

Routes
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 26

   * - Bus
     - Segment
     - Layers
     - Past the keep-out
   * - AXI R
     - north pins to the R port register
     - M5
     - north of it
   * - Drain
     - reorder buffer to side station
     - M4, M6
     - north band
   * - Drain
     - side station to bank-row station
     - M5, M7
     - down over its own columns, west or east of it
   * - Drain
     - bank-row station to the SRAM write pins
     - M5, M7 down the channel
     - in the channel
   * - Bank read
     - SRAM read pins to bank read register
     - M4 in the channel
     - in the channel
   * - Bank read
     - bank read register to lane queue
     - M5, M6 over the inner column
     - below it, in the lower spine
   * - Command
     - lane to command and port registers
     - M4, M5
     - below it, in the lower spine
   * - Command
     - port register to south pins
     - M5, M7
     - below it
   * - Progress
     - south pins to port register
     - M5, M7
     - below it
   * - Progress
     - port register to station and the progress unit
     - M5, M7
     - up the lower spine to the top row east of it
   * - Page request
     - fault unit to request register
     - M6, M7
     - up from the top row, east of it
   * - Page request
     - request register to east pins
     - M4, M6
     - north band

The layers of six segments follow the final route of `route-lanes2`_, where
the router spread them over two layers rather than the one first planned:
the drain out of the reorder buffer runs on M4 and M6 along the north band,
the write data runs down the pin channels on M5 and M7, the bank read data
leaves the channels on M5 and M6, and the command, progress and page request
wires each take two layers. Nothing of any bus crosses the keep-out on M1 to
M5.

Placement against the plan
--------------------------

The first placements put the drain's stations and the bank read registers in
the spine, and their write and read data then crossed the columns on M6,
which overflowed the first global route by 2,211 tracks (`grt-lanes2`_). The
three groups are now held in their planned places, and the measured
positions above match the plan for them. The rest still differ:

* The progress port registers and stations stand together in the lower spine
  east of the lanes (x = 140 to 192 um), from the south edge up to the top
  row, rather than the port registers at the pins and the stations below the
  progress unit. Their pin segment has 45.6 ps of slack.
* The page request register spreads from the top row to the north band
  (y = 197 to 315 um) rather than standing in the band.

Neither is held by the flow, and both segments meet timing.

Post-route slack
----------------

``make target-bus-plan`` measures each segment of the route table on the
latest layout database, the final one once it exists. The nets of a segment
are those on a path between its two ends (stations, ports or memory pins)
with only logic in between. Slack is the worst setup slack between the ends
at the slow corner in functional mode. Parasitics, layers and keep-out
crossings come from the detailed wires once they exist, and from the
global-route guides before that.

A segment keeps to the plan when both of these hold:

* The planned layers carry at least half of its wire on M4 to M7. M2 and M3
  serve pin access and short hops and are not judged.
* None of its wire on M1 to M5 lies over the keep-out's placement blockage.
  A guide is a run of whole gcells (0.57 um), so a guide counts only when it
  reaches more than one gcell inside.

Slack is reported but not judged here, since sign-off times every path. The
repeaters are every buffer and inverter on the segment, so hold buffers and
the inverter behind each QN-only flop count too. The longest hop is the
largest distance from a driver to its farthest load on the segment.

The figures below come from the release database, which ``make signoff``
built from a clean checkout of commit 48124b5 (``make targets`` inside that
run, ``runs/signoff-release.rst``), with the parasitics extracted from its
detailed wires. Its routed netlist and DEF are identical to those of
`gates-lanes2`_, and every figure equals that layout's. Every segment
keeps to its layers and has positive slack, the least 45.6 ps on the
progress pins. The drain out of the reorder buffer has no repeater on its
205 um, which its 345 ps of slack allows.

.. list-table::
   :header-rows: 1
   :widths: 10 24 7 8 8 20 9 8 6

   * - Bus
     - Segment
     - Bits
     - Slack (ps)
     - Planned
     - Use of M4 to M7
     - Repeaters
     - Longest hop (um)
     - Result
   * - AXI R
     - north pins to the R port register
     - 512
     - 223.2
     - M5
     - M4 30%, M5 70%, M6 0%
     - 2,965
     - 18
     - pass
   * - Drain
     - reorder buffer to side station
     - 1,024
     - 344.6
     - M4, M6
     - M4 48%, M5 16%, M6 32%, M7 3%
     - 0
     - 205
     - pass
   * - Drain
     - side station to bank-row station
     - 1,024
     - 259.0
     - M5, M7
     - M4 8%, M5 54%, M6 4%, M7 35%
     - 1,486
     - 114
     - pass
   * - Drain
     - bank-row station to the SRAM write pins
     - 2,048
     - 134.4
     - M5, M7
     - M4 6%, M5 37%, M6 18%, M7 40%
     - 4,958
     - 172
     - pass
   * - Bank read
     - SRAM read pins to bank read register
     - 1,920
     - 535.7
     - M4
     - M4 100%, M5 0%, M6 0%
     - 462
     - 6
     - pass
   * - Bank read
     - bank read register to lane queue
     - 3,840
     - 119.1
     - M5, M6
     - M4 21%, M5 23%, M6 36%, M7 21%
     - 5,168
     - 141
     - pass
   * - Command
     - lane to command and port registers
     - 1,012
     - 215.1
     - M4, M5
     - M4 19%, M5 60%, M6 11%, M7 11%
     - 1,210
     - 100
     - pass
   * - Command
     - port register to south pins
     - 512
     - 106.3
     - M5, M7
     - M4 12%, M5 45%, M6 3%, M7 40%
     - 1,012
     - 135
     - pass
   * - Progress
     - south pins to port register
     - 380
     - 45.6
     - M5, M7
     - M4 15%, M5 41%, M6 10%, M7 34%
     - 1,372
     - 113
     - pass
   * - Progress
     - port register to station and the progress unit
     - 428
     - 104.6
     - M5, M7
     - M4 31%, M5 38%, M6 14%, M7 17%
     - 722
     - 100
     - pass
   * - Page request
     - fault unit to request register
     - 143
     - 107.5
     - M6, M7
     - M4 28%, M5 22%, M6 21%, M7 29%
     - 476
     - 108
     - pass
   * - Page request
     - request register to east pins
     - 128
     - 109.4
     - M4, M6
     - M4 63%, M5 8%, M6 27%, M7 3%
     - 158
     - 96
     - pass

What the global route shows:

* No segment crosses the keep-out on M1 to M5.
* Every segment meets setup on these estimates. The tightest are the
  progress pins (11.8 ps), the fault unit to the page request register
  (32.1 ps) and the command port to its pins (39.3 ps).
* Only three segments keep to their planned layers. The flow gave the
  router no layer range for any bus, so it spread each one over M4 to M7.
  The segments planned on M4 in the pin channels put only 15% and 23% of
  their wire there, because their stations stand in the spine (see Placement
  against the plan).
* The drain out of the reorder buffer and the SRAM read data carry no
  repeater at all, over wires of up to 227 and 263 um, and the bank-row
  station's write data runs up to 384 um. These are the segments whose
  stations are not where the plan puts them.

Interface revision 1
--------------------

ECO 1 (``make eco1``, record `eco1-lanes2`_) adds the reissue mark to bit 253
of each lane's command: one flop beside the tag in each of the lane's two
stages, one in the command register and one in the port register, and an
output buffer at each of the two pins. Only the command bus gains wires. The
two command segments, re-reported on the ECO database with the same script
and rules (``make eco1-targets``, the bus check of ``make targets`` on that
database), against the release database in the table above, which is the
start of the ECO:

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 28 10 10 8

   * - Segment
     - Bits
     - Slack (ps)
     - Use of M4 to M7
     - Repeaters
     - Longest hop (um)
     - Result
   * - lane to command and port registers, release
     - 1,012
     - 215.1
     - M4 19%, M5 60%, M6 11%, M7 11%
     - 1,210
     - 100
     - pass
   * - lane to command and port registers, ECO 1
     - 1,016
     - 215.3
     - M4 19%, M5 58%, M6 11%, M7 12%
     - 1,215
     - 121
     - pass
   * - port register to south pins, release
     - 512
     - 106.3
     - M4 12%, M5 45%, M6 3%, M7 40%
     - 1,012
     - 135
     - pass
   * - port register to south pins, ECO 1
     - 512
     - 104.8
     - M4 13%, M5 45%, M6 3%, M7 40%
     - 1,016
     - 135
     - pass

Both segments keep to their planned layers and cross no keep-out. The lane
segment counts four more bits and five more repeaters: the inverters behind
the new QN-only flops, and one buffer at the driver of the port register's
select. The ECO takes that select from the layout as it stood, and the AO32
that selects lane 0's new port bit stands 121.8 um from it. Hung on the
select's own net, that load took its slew to 0.339 ns at SS against the
0.32 ns limit (sign-off's electrical check on the ECO's first database), so
the ECO's repair now gives the new load a buffer beside the driver, and the
start's loads keep their wire. That stretch is the segment's longest hop,
121 um against 100 before. The pin
segment counts the same 512 bits, since bits 253 and 509 were wires to a
constant before, and two more repeaters, the new output buffers. The slack
of every segment, the AXI R pins included, moved by up to 1.5 ps, because the
port budgets count from the register nearest the mean clock arrival, and
with the eight new flops that is another register
(``g_lane[1].u_lane.decode_data[38]`` in place of ``[58]``); the cells of
those paths did not change.

.. _cts-lanes2-gates: ../runs/cts-lanes2-gates.rst
.. _grt-lanes2: ../runs/grt-lanes2.rst
.. _route-lanes2: ../runs/route-lanes2.rst
.. _grid-lanes2: ../runs/grid-lanes2.rst
.. _gates-lanes2: ../runs/gates-lanes2.rst
.. _eco1-lanes2: ../runs/eco1-lanes2.rst

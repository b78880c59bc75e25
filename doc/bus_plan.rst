Bus plan
========

Six buses are wider than 64 bits. Each runs between registers of the RTL,
called stations here, and each station is a bank of flops behind its own
clock gate where the RTL has one. The prefetch columns block M1 to M4, so
over a column a bus can run only on M5 and M7 (north) or M6 (east). The
monitor keep-out blocks M1 to M5, and only M6 and M7 cross it. The figures
below are for two lanes, on the die of 233.05 x 347.41 um that the flow
gives at present.

Each figure is marked as planned or as measured. Station positions are
measured on the clock tree database of `cts-lanes2-gates`_ and give the
median flop and the span that holds 80% of the bank's flops. Nothing is
routed yet, so no slack per segment is measured. That table waits for the
first routed database.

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
     - (136.4, 339.4), x 47 to 182, y 333 to 343
   * - Drain, west
     - 512
     - side station ``u_rob.g_station[0].station_data``
     - north band, west of centre
     - (69.5, 210.9), x 24 to 173, y 153 to 252
   * - Drain, west
     - 512
     - bank-row station ``u_pfb.g_station[0].held_data``
     - west pin channels
     - (67.7, 210.1), x 21 to 169, y 151 to 248
   * - Drain, east
     - 512
     - side station ``u_rob.g_station[1].station_data``
     - north band, east of centre
     - (162.8, 206.6), x 34 to 203, y 157 to 266
   * - Drain, east
     - 512
     - bank-row station ``u_pfb.g_station[1].held_data``
     - east pin channels
     - (168.9, 198.2), x 36 to 203, y 158 to 259
   * - Bank read
     - 8 x 256
     - bank read register ``u_pfb.g_bank[B].read_register``
     - pin channel of bank B
     - medians at x 95 to 130, y 15 to 101
   * - Bank read
     - 8 x 256
     - lane queue ``g_lane[L].u_lane.u_queue.g_entry[E].stored_data``
     - lower spine
     - (108.1, 82.6) and (113.9, 83.2)
   * - Command
     - L x 256
     - command register ``g_lane[L].u_lane.command_data``
     - lower spine, above the pins
     - (82.3, 10.0) and (162.8, 15.9)
   * - Command
     - L x 256
     - port register ``g_lane[L].u_lane.port_data``
     - at the south pins
     - (83.7, 6.2) and (162.4, 9.7)
   * - Progress
     - 4 x 96
     - port register ``u_progress.port_*``
     - at the south pins
     - (168.7, 107.7), x 157 to 209, y 4 to 223
   * - Progress
     - 4 x 96
     - station ``u_progress.station_*``
     - lower spine, below the progress unit
     - (170.6, 109.1), x 158 to 208, y 5 to 224
   * - Page request
     - 128
     - request register ``u_fault.request_*``
     - page interface, north band east
     - (150.0, 278.4), x 144 to 218, y 264 to 337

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
columns have no rows. The router's own repair places them today, and the
measured spacing comes with the routed database.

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
     - M5
     - north band
   * - Drain
     - side station to bank-row station
     - M5, M7
     - down over its own columns, west or east of it
   * - Drain
     - bank-row station to the SRAM write pins
     - M4 in the channel
     - in the channel
   * - Bank read
     - SRAM read pins to bank read register
     - M4 in the channel
     - in the channel
   * - Bank read
     - bank read register to lane queue
     - M6 over the inner column
     - below it, in the lower spine
   * - Command
     - lane to command and port registers
     - M4, M5
     - below it, in the lower spine
   * - Command
     - port register to south pins
     - M5
     - below it
   * - Progress
     - south pins to port register
     - M5
     - below it
   * - Progress
     - port register to station and the progress unit
     - M5, M7
     - up the lower spine to the top row east of it
   * - Page request
     - fault unit to request register
     - M7
     - up from the top row, east of it
   * - Page request
     - request register to east pins
     - M4, M6
     - north band

The layers are planned. The first global route (`grt-lanes2`_) found no
overflow over the keep-out on M6 or M7.

Placement against the plan
--------------------------

The measured stations differ from the plan in ways that the global route
already shows.

* The drain's two stations of each side stand together beside the keep-out
  in the top prefetch row, and the flops of each station span almost the
  whole width, so the west and east drains overlap. The write data then runs across the
  columns on M6 to the pin channels, and together with the bank read data
  this gives 93% of the M6 overflow of `grt-lanes2`_.
* The bank read registers stand in the spine rather than in the pin
  channels, so the SRAM read data, not the registered data, crosses the
  middle and inner columns. The SRAM's output delay and the crossing then
  share one period.
* The command port registers are at the south edge as planned, but lane 1's
  spread east to x = 209 um, over 40 um past the last command pin, under the
  east columns. The tightest gcells of the global route are there.
* The progress port registers and stations stand together up the east side
  of the die (x = 157 to 209 um), from the south edge to the top row, so the
  pins' segment is long and the station segment is short, the reverse of the
  plan.
* The page request register stands in the north band as planned, about
  80 um west of its pins at its median.

Holding each station in its planned region in the placement is the next
step, after which the global route is run again.

Post-route slack
----------------

Not measured. Nothing is routed in detail yet. Once it is, this table gives
the worst slack of each segment above from the extracted database.

.. _cts-lanes2-gates: ../runs/cts-lanes2-gates.rst
.. _grt-lanes2: ../runs/grt-lanes2.rst

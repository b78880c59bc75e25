Status
======

This note lists what is closed and what is open, with the run that gives each
figure. The README keeps only the short list of open items.

Closed
------

* Release 1.0.1 (commit 2d88625) is signed off: in a clean checkout with an
  empty build folder, ``make signoff`` rebuilt the layout, and every own check
  passed, the timed scan flush included. Its sign-off step was stopped by the
  machine running out of memory, and the same command with ``--release`` then
  ran in that checkout on that build: ``SIGNOFF PASS urmia_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
  (``doc/release.rst``, ``runs/shift-lanes2.rst``).

* The specification (``doc/interface.rst``), the plan with its derived sizes, and
  both protocol models (``doc/model.rst``).
* The RTL at full size, two lanes, 32 macros, frozen at commit f3d0161.
* The testbench's 12 runs pass in the two-state simulator that sign-off uses and
  in the four-state one. Line coverage 99.8% (913 of 915) and branch coverage
  99.3% (422 of 425) over all runs, with two exclusions and their reasons
  (``tests/coverage/exclusions.txt``).
* Mutants: 26 of 30 over all modules (bar 85%) and 18 of 20 in control logic,
  after a run that rings doorbells under a slow ``clk`` caught the doorbell
  FIFO's full compare (``doc/testplan.rst``, section Mutants).
* The four-state reset check at four seeds, each drawing the reset lengths and
  the ``pclk`` phase (``make four-state-reset``).
* The throughput goal (2.000 descriptors per cycle) and both latency bounds
  (5 and 7 cycles against 6 and 9).
* The restart select as one register-to-register cycle, a proof by induction
  that its registered index is the oldest in-flight index of the picked queue,
  and a bench check in every run that the slots of a queue keep to the window of
  eight that the proof assumes (``make window-check``).
* The flow at full size to GDS in about ten minutes of layout at eight threads:
  stations in their pin channels, clock gates with an input in their enable
  placed by their registers, memories on the register tree, 16 scan chains, a
  hold and slew ECO on the extracted routes, no router marker, setup and hold met
  in the flow's final report (+42.4 ps, +10.0 ps).
* The supply grid: six-row via stacks that keep M6 within its width rule, M8 and
  M9 straps of 1.7 um at 5.4 um, and a grid of six M5 pairs over each regfile
  (``runs/grid-lanes2.rst``).
* The scan flush through all 16 chains (25,091 flops) on the final database,
  without delays, and with the delays of SS and FF and the cell models' timing
  checks, with no violation since the shift constraints raise ``pclk`` half a
  period after ``clk`` (release 1.0.1, ``runs/shift-lanes2.rst``).
* Equivalence of the routed netlist with the RTL, with ``scan_en`` at 0 and the
  scan outputs removed.
* The bus plan: every segment of the six wide buses keeps to its layers, stays off
  the keep-out on M1 to M5 and has positive slack (``doc/bus_plan.rst``).
* Clock figures at every sink, one corner a session (``make clock-report``).
* ``make signoff`` runs every own check and the sign-off command, and fails at
  the end with the list of what failed.
* The hand-off views (``make views``) and their check against the layout, seen
  to fail on a moved pin and on a model of the wrong corner
  (``doc/integration.rst``, section Views).
* The integration notes: pins, clocks, resets, scan, keep-out, orientations,
  power feed and views.

Open
----

* ECO 1 (interface revision 1) is made on the release 1.0.1 database by ``make
  eco1`` and meets its goals. Its first database passed 28 checks of a whole
  sign-off and failed electrical: five pins of the port register's select net
  at 0.339 ns against the 0.32 ns slew limit at SS, after the ECO hung the new
  port bit's select gate on it 121.8 um away. The ECO's repair now buffers such
  loads and its report fails on any pin over a limit; the second database has
  no pin over a limit in its own report, and its own checks (equivalence, both
  scan flushes, targets, clock report, feed points, views check) pass. Its whole
  sign-off, ``make signoff`` over both configurations from a clean checkout, and
  release 1.1 are not done (``runs/eco1-lanes2.rst``).
* ECO 1: ``make eco1-mark-mutants`` catches a mark stuck at 0 or 1 and a
  revision of 0, but not a mark taken from the slot lookup alone, which differs
  only when a DONE that does not name the oldest command frees the slot while
  its reissue waits for the saved count. No bench case makes that happen, so
  the check fails and the survivor is listed.

* Global route ends 10 tracks over its derated capacity, one track on each of
  ten gcells, six of them on M6 beside the via stacks over the memory columns'
  edges, so ``make grt`` fails. Four attempts are recorded (2,211, 73, 10 and 2
  tracks); the last took the stacks over the prefetch memories out, but still
  overflowed, lost 2.4 ps of setup and was not checked for IR, so it was not kept
  (``runs/grt-lanes2-clear.rst``). Detailed routing ends with no marker, and
  sign-off's routing check passes.
* Review finding R1: twelve queues in lockstep reach 1.990 descriptors per cycle,
  eight reach 1.757. Three RTL changes were measured and none kept, because each
  costs the 64-queue workload its 2.000 (``doc/design_review.rst``, section
  Lockstep throughput; row in ``signoff/pending``).
* Static IR drop with the bump array moved: the assumed position gives VDD
  2.63% and VSS 1.85%, half a pitch in y 2.84% and in both 2.75%, but half a
  pitch in x reaches 3.12% on VSS, the worst corner offsets 3.68% (VDD) and
  3.59% (VSS), and one point a pad 4.22% and 3.13%. Every miss with pad points
  lies at the north-east corner, where no pad fits. One added pad of the rail
  at the corner brings those cases to 2.59%, so the feed is stated as a
  requirement on the quadrant (``doc/power.rst``, ``doc/integration.rst``,
  section Power). The VDD figure at the assumed position is also over the 2.5%
  that the plan keeps as margin.
* Cell count: 118,613 synthesised cells against the 80,000 estimate.
* Two mutants over all modules that the attempts of the test plan did not catch
  (the reset acknowledgement timeout and the handshake's answer toggle) have no
  check that was seen to fail on them.
* Weaknesses: the rtl check rests 4 of 80,658 compare points on random
  simulation; the route step's hold repair pads every path under 4 ps and added
  1,001 cells where no path missed; the seed-drawn fault passes were not judged
  against their mutants one by one; the clock gates' move after placement was
  seen on five gates only.

Status
======

This note lists what is closed and what is open, with the run that gives each
figure. The README keeps only the short list of open items.

Closed
------

* Release 1.2.1 (commit 86f2b61) is signed off: the RTL of release 1.2, its
  layout with the slew ECO (DEF MD5 ``b8b0c792``), and the bench with
  ``ring_offsets``. Every own check passed on it, and the whole sign-off with
  the release bars ended ``SIGNOFF PASS urmia_cse: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults`` (``doc/release.rst``,
  ``runs/slew-eco-lanes4.rst``). A clean clone of that commit passed CI.
* Release 1.0.1 (commit 2d88625) is signed off: in a clean checkout with an
  empty build folder, ``make signoff`` rebuilt the layout, and every own check
  passed, the timed scan flush included. Its sign-off step was stopped by the
  machine running out of memory, and the same command with ``--release`` then
  ran in that checkout on that build: ``SIGNOFF PASS urmia_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
  (``doc/release.rst``, ``runs/shift-lanes2.rst``).
* A register access waits for every earlier doorbell until it has raised ``P``
  or been dropped, a restart-set member freed by a DONE before its reissue is
  skipped, and two lanes issue two commands per cycle under the sustained
  workload of the interface note's Performance conditions (``errors+doorbell_order``,
  ``half_beat+freed_reissue`` and ``single_queue+sustained``, each seen to fail
  on the RTL of commit 39b0699).
* A restart-set member whose slot a DONE frees is skipped also after a refused
  read of the last index of its range, and fetch shares memory between the lanes
  by the descriptors they hold (``half_beat+freed_reissue+freed_last`` and
  ``lockstep+lane_share``, each seen to fail on the RTL of release 1.1;
  ``runs/repair-lanes4.rst``).
* The Performance condition states first beats within 110 cycles of the AR, or
  later only behind a beat in every cycle, which the 128 reorder entries cover.
  ``sustained_spread`` gives 2.00000 there at seeds 1 to 3, as ``sustained`` does
  at 100 cycles (``doc/plan.rst``, Throughput).
* Ring bases inside their 4 KB pages: ``ring_offsets`` runs the sustained
  workload with each base at a drawn 64-byte step, fails on the RTL of release
  1.1 (1.99927 at seed 1 alone, 1.99867 at seed 2 in the run list) and reads
  1.99967 to 1.99990 on this RTL at seeds 1 to 6 (``doc/testplan.rst``).
* The slew of the scan-enable tree: the flow held ``scan_en`` at 0 from global
  routing on, so no repair saw one INVx1 net of that tree at 336 ps. A slew ECO on
  the routed database frees the test inputs, repairs slew to 10% under the limit
  and routes again only what it changed (``runs/slew-eco-lanes4.rst``).
* The reissue mark's mutants: ``make mark-mutants`` catches a mark stuck at 0
  or 1 and a revision of 0, and is seen to fail on a comment-only mutant. A mark
  taken from the slot lookup alone is the same design since the freed-slot
  repair, which ``tb/mark_checks.sv`` checks in every run of ``make
  window-check`` and which fires on a lane that keeps a freed slot in decode.

* The specification (``doc/interface.rst``), the plan with its derived sizes, and
  both protocol models (``doc/model.rst``).
* The RTL at full size, two lanes, 32 macros, with interface revision 1 and the
  repairs of release 1.1 and of the reissue flags and lane share (last RTL change
  in commit 67acc22).
* The testbench's 12 runs pass in the two-state simulator that sign-off uses and
  in the four-state one; eight of them chain further parts after a core reset. Line coverage 99.8% (913 of 915) and branch coverage
  99.3% (422 of 425) over all runs, with two exclusions and their reasons
  (``tests/coverage/exclusions.txt``).
* Mutants: 27 of 30 over all modules (bar 85%) and 19 of 20 in control logic,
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
  hold and slew ECO on the extracted routes, a slew ECO with the test inputs
  free, a buffer on every data input, no router marker, setup and hold met in
  the flow's final report (+45.50 ps, +3.27 ps; ``runs/slew-eco-lanes4.rst``).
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

* ECO 1 on the release 1.0.1 database is not released. Its scripts in
  ``eco/eco1`` run at commit 5972652 and are outside the build, since the RTL
  now holds interface revision 1 and the design is laid out anew
  (``runs/eco1-lanes2.rst``).

* Global route ends 37 tracks over its derated capacity on the layout of
  release 1.2 and 1.2.1, 33 of them on M6 beside the via stacks over the memory columns'
  edges (22 on release 1.1, 10 on release 1.0.1). Four attempts are recorded (2,211, 73, 10 and 2
  tracks); the last took the stacks over the prefetch memories out, but still
  overflowed, lost 2.4 ps of setup and was not checked for IR, so it was not kept
  (``runs/grt-lanes2-clear.rst``). Detailed routing ends with no marker, and
  sign-off's routing check passes.
* Review finding R1: twelve queues in lockstep reach 1.993 descriptors per cycle
  (1.990 before the lane read path was repaired), eight reach 1.827. Three earlier
  RTL changes were measured and none kept, because each cost the 64-queue
  workload its 2.000 (``doc/design_review.rst``, section
  Lockstep throughput; row in ``signoff/pending``).
* Static IR drop: the layout of release 1.2.1 gives VDD 2.71% and VSS 1.87% with
  the assumed bump array, over the plan's 2.5% margin on VDD. With the bump
  array moved, on the same layout: half a pitch in y gives 2.94% and in both
  2.83%, but half a pitch in x reaches 3.22% on VSS, the worst corner offsets
  3.80% (VDD) and 3.71% (VSS), and one point a pad 4.34% and 3.17%. Every miss
  with pad points lies at the north-east corner, where no pad fits. One added
  pad of the rail at the corner brings those cases to 2.53% and 2.62%, so the
  feed is stated as a requirement on the quadrant (``doc/power.rst``,
  ``doc/integration.rst``, section Power).
* Cell count: 121,134 synthesised cells (release 1.2.1 sign-off) against the 80,000 estimate.
* With ring bases inside their pages the lanes still lose 3 to 11 lane-cycles
  in 30,000, so ``ring_offsets`` reads 2.000 at three decimals, as the target is
  stated, but not a command on each lane in every cycle. A trace shows each lost
  cycle after single-descriptor reads of the prefetch buffer refused outside the
  lane's turn, which empty the lane queue; the cause lies in the lane's read
  path, as in review finding R1, and not in the lane share (row in
  ``signoff/pending``). Outside the
  Performance condition, with first beats spread to 120 cycles, this RTL left a
  lane idle in up to 8 cycles of 30,000 at two seeds of three, where release
  1.1's left one (``runs/repair-lanes4.rst``).
* The twelve runs take 97 to 100 s together with ``make bench`` on a loaded
  machine, over the 40 s that sign-off asks for; its bench check passes with a
  note.
* The handshake's answer toggle, a mutant over all modules that the attempts of
  the test plan did not catch, has no check that was seen to fail on it.
* Weaknesses of the repairs: a command that a port register already offers when a
  DONE frees its slot stays offered until accepted, as every offered command must,
  so its tag can be given to another queue meanwhile (no test drives it); an
  access behind a doorbell waits as long as the AR channel holds fetch, with
  ``apb_pready`` low; the ``doorbell_order`` part reproduces the slow-clock case at
  10 and 14 ns but not at 6 ns.
* The slew ECO stage repeats the route step's slew repair with the test inputs
  free, and its bookkeeping of changed cells and nets; freeing them in the route
  step's own repair would make the stage needless, but changes the signed
  layout, so it was not done.
* Weaknesses: the rtl check rests 62 of 81,309 compare points on random
  simulation; the route step's hold repair pads every path under 4 ps and added
  1,001 cells where no path missed; the seed-drawn fault passes were not judged
  against their mutants one by one; the clock gates' move after placement was
  seen on five gates only.

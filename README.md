# Urmia-CSE

Urmia-CSE is the command-stream engine of a compute quadrant: it fetches 32-byte
descriptors for 64 hardware queues over a read-only AXI4 port, restores ring order,
keeps up to 32 descriptors a queue in a banked prefetch buffer, and issues them as
256-bit commands on two lanes. On a translation fault it freezes the queue, sends a page
request and reissues the queue's unfinished commands from their saved counters. It is
one flat ASAP7 block at 1.11 GHz with 32 SRAM macros.

![Final layout](doc/images/urmia_cse_final.png)

The picture is the final DEF as `make final` draws it (`scripts/layout_image.tcl`).

The design is **not signed off**. The RTL is frozen at commit f3d0161, and the layout
figures below come from the flow of commit fcfac71 on it, unless a row names another
commit. The commits after fcfac71 change only documents, log excerpts, the sign-off
record and the clock report's lines (d52835e). The table gives each target against its latest measured figure and the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput at two lanes | at least 2.0 descriptors per cycle | 2.000 | sign-off bench, `+test=workload` |
| R beat to bank write | at most 6 cycles | 5 cycles | `make latency` |
| Prefetch read to `cmd_valid` | at most 9 cycles | 7 cycles | `make latency` |
| Restart select | one cycle, register to register | one register stage (26 of 26 result bits), setup slack +61.0 ps, no exception; its result proved against a reference | `make targets`, `make restart-select-proof` |
| Core clock, SS and FF | setup and hold met at 1.11 GHz | sign-off: setup +40.8 ps (func, SS), hold +9.7 ps (func, FF), both modes, every corner | `runs/signoff-gates-lanes2.rst` |
| Cells | about 80,000 | 118,645 synthesised, 144,486 placed, 154,662 final (taps and fill apart) | `runs/gates-lanes2.rst`, `make targets` |
| SLVT share | at most 35% | 10.1% | `make targets` |
| Outline | 2:3 at 58% | core 224.21 x 336.15 um, die 228.54 x 340.65 um, 64.4% final | `doc/plan.rst`, section RTL freeze; `make targets` |
| Routing | signals M1 to M7, no violation | 0 router markers; global route ends 10 tracks over its derated capacity | `runs/gates-lanes2.rst` |
| Static IR drop | at most 3% a rail | VDD 2.63% (18.4 mV), VSS 1.85% (12.9 mV) worst with points along the straps under each pad; VDD 4.22% and VSS 3.14% with one point a pad (earlier layout) | `runs/signoff-gates-lanes2.rst`, `doc/power.rst` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, none fails, mutants open (25 of 30, bar 26) | `runs/signoff-gates-lanes2.rst` |

Figures from `make targets`, `make clock-report`, the scan flush and equivalence come
from CI's clean build of commit fcfac71, whose routed netlist is identical to the one
that sign-off judged.

### Sign-off

The whole sign-off ran alone in one run on the final database of
`runs/gates-lanes2.rst`, rebuilt from a clean build directory on commit d52835e with
the same routed netlist as fcfac71 (`signoff run signoff/urmia_cse.toml -j 8
--record`, 188 minutes). Its verdict is SIGNOFF OPEN: 27 checks pass, none fails, and
mutants are open. The record is `runs/signoff-gates-lanes2.rst`, and its figures are
in `runs/signoff.csv`.

| Check | Result |
|---|---|
| Timing, both modes, SS, TT and FF, extracted, 5% OCV | pass: setup +40.8 ps (func, SS), hold +9.7 ps (func, FF); 36 of 36 items |
| Electrical, corner and parasitic checks | electrical 13 of 13, corners 11 of 11, parasitics 3 of 3 |
| Equivalence and RTL checks | equiv 6 of 6, rtl 7 of 7 (`scan_en` at 0) |
| Crossings | pass, 7 of 7 |
| Bench, coverage, gate-level simulation | bench 16 of 16, coverage 3 of 3, gatesim 24 of 24 |
| Mutants | open: 25 of 30 over all modules (bar 26); control logic passes with 18 of 20 |
| Placement, grid, macros, structure, size, design | all pass |
| LVS | pass, 7 of 7 (wiring traced to the cells' pins; the kit has no LVS deck) |
| DRC | pass, 3 of 3 |
| Power | pass, 4 of 4: 269.8 mW on the sustained workload at TT |
| Static IR drop | pass: VDD 2.63% and VSS 1.85% worst |
| Clocks | pass, 16 of 16: clk port skew 27.2 ps at SS, 21.0 at TT, 16.5 at FF (at most 45); clock slew 32.9 ps at TT |
| SDC, constrained, exceptions | pass: 21 of 21, 19 of 19, 3 of 3 |
| Routing, goals | pass: 6 of 6 (no marker, open or short), 1 of 1 |
| Record | not applicable: 23 figures written to `runs/signoff.csv` |
| Levels, faults, antenna, frozen, rebuilt | not applicable |

Every miss is in `signoff/pending` with its figure and cause.


## What is closed and what is open

Closed, with the runs named above:

- The specification (`doc/interface.rst`), the plan with its derived sizes, and both
  protocol models (`doc/model.rst`).
- The RTL at full size, two lanes, 32 macros, frozen at commit f3d0161.
- The testbench's 12 runs pass in the two-state simulator that sign-off uses and in
  the four-state one. Line coverage 99.8% (913 of 915) and branch coverage 99.3% (422
  of 425) over all runs, with two exclusions and their reasons
  (`tests/coverage/exclusions.txt`).
- The four-state reset check at four seeds, each drawing the reset lengths and the
  `pclk` phase: no control output is unknown in about 1,050 `clk` and 90 `pclk`
  cycles after both resets (`make four-state-reset`). Its first draws found that the
  specification set no length for the power-up reset; it now asks for four `pclk`
  cycles, and 24 of 24 seeds pass.
- The throughput goal and both latency bounds.
- The restart select as one register-to-register cycle, and a proof by induction
  that its registered index is the oldest in-flight index of the picked queue
  (104 s; `doc/testplan.rst`, section Restart select proof).
- The flow at full size to GDS in about ten minutes of layout at eight threads:
  stations in their pin channels, clock gates with an input in their enable placed
  by their registers, memories on the register tree, 16 scan chains, a hold and slew
  ECO on the extracted routes, no router marker, setup and hold met in the flow's
  final report (+42.4 ps, +10.0 ps).
- The port registers' clock skew: the lanes' port gates and their enable logic now
  stand by their registers at the south edge rather than 150 um north of them, and
  no gate needs a delayed clock (`runs/gates-lanes2.rst`).
- The supply grid: six-row via stacks that keep M6 within its width rule, M8 and M9
  straps of 1.7 um at 5.4 um, and a grid of six M5 pairs over each regfile
  (`runs/grid-lanes2.rst`).
- The scan flush through all 16 chains (25,091 flops) on the final database.
- Equivalence of the routed netlist with the RTL, with `scan_en` at 0 and the scan
  outputs removed (55 s).
- The bus plan: every segment of the six wide buses keeps to its layers, stays off the
  keep-out on M1 to M5 and has positive slack, the least 45.6 ps (`doc/bus_plan.rst`).
- Clock figures at every sink, one corner a session (`make clock-report`): register
  latency 441.6 to 495.9 ps at SS and 246.2 to 279.6 ps at FF; memory clocks 366.9 to
  491.0 ps at SS; clock slew at most 57.4 ps at SS.
- CI: 13 steps passed from a clean clone of commit fcfac71 with an empty HOME in
  45 minutes, and from one of commit d52835e in 29 minutes with the same routed
  netlist.

Open, each in `signoff/pending` or below with its figure:

- Sign-off has not passed: the whole run gives SIGNOFF OPEN, with mutants its only
  open check and no failed check.
- The single-point IR run of review finding R15 misses the 3% limit: VDD 4.22% at the
  page-request table and VSS 3.14% at a memory clock buffer in the north band, on the
  layout of `runs/grid-lanes2.rst`; it was not run again on this layout for lack
  of time. It is a bound for pads that join only the middle of one strap, not the configuration that
  signs the block off (`doc/power.rst`).
- Mutants: sign-off's check catches 25 of 30 over all modules (83.3%, bar 85%); the
  control-logic draw passes with 18 of 20. The five survivors over all modules cannot
  be seen at the ports, so 25 is the most this draw allows (`doc/testplan.rst`,
  section Mutants). A well-founded attempt that fails is listed there.
- Global route ends 10 tracks over its derated capacity, one track on each of ten
  gcells, six of them on M6 beside the via stacks over the memory columns' edges.
  Detailed routing was started on it, although the plan asks for none, and finished
  with no marker. The `grt` target still fails on it.
- The VDD drop, 2.63%, is over the 2.5% that the plan keeps as margin, at the
  page-request table in the die's north-east corner, which no VDD pad of the assumed
  bump array reaches.
- Review finding R1: twelve queues in lockstep reach 1.990 descriptors per cycle and
  eight reach 1.757, short of 2.0.
- Cell count: 118,645 synthesised cells against the 80,000 estimate, above the
  roughly 110,000 that sign-off is said to fit here.
- Weaknesses found along the way: the scan flush runs without delays; the rtl check
  rests 4 of 80,658 compare points on random simulation; the restart select proof
  assumes the window of eight that the fault unit keeps, and does not show it; the
  route step's hold repair pads every path under 4 ps and added 1,001 cells where no
  path missed; two mutant catches rest on cases with hand-picked queues; the port
  register and memory clock slew figures of `runs/gates-lanes2.rst` come from a
  scratch timing script outside the repository; `make clock-report` now reports
  them, and sign-off's clocks check passes on them; the clock gates' move after placement is written for gates whose enables an input
  reaches through logic alone, and was seen on five gates only.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs thirteen steps, one make
call each: sign-off's lock, design, bench and mutant groups, the latency bench,
coverage, the four-state reset check, the restart select proof, the flow at full size through detailed routing
to GDS, equivalence of the routed netlist, sign-off's early check, the floorplan and
scan check, the scan flush, the own target checks, the clock figures, and the own
checks on bad inputs, each of which must fail there.

| Target | What it does |
|---|---|
| `make bench` | the testbench's 12 runs in the two-state simulator |
| `make four-state`, `make four-state-reset` | the runs in the four-state simulator, and the reset check from an unknown start at four seeds |
| `make restart-select-proof` | the restart select's result proved against a reference |
| `make coverage` | line and branch coverage over all runs, failing below 90% |
| `make latency` | the two latency bounds |
| `make model` | the protocol models (outside CI; installs the model checker) |
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow, each stage kept under `build/` and redone only when its inputs' content changes |
| `make equiv EQUIV_STAGE=6_final` | equivalence of the routed netlist |
| `make scan-flush`, `make targets`, `make clock-report` | the own checks on the final database |
| `make power-sources` | the IR feed points under the bump pads, from the final DEF |
| `make signoff` | rebuilds to GDS, runs every own check and then the whole sign-off (outside CI) |

The project needs the machine's `signoff` command, which is its sign-off, and the
synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst`
names with their versions and steps. The open tools used are Verilator, OpenROAD (for
pictures), KLayout (the GDS merge), Yosys (the restart select checks), SymbiYosys with
z3 (the restart select proof), jq and Python 3.
`build/` is a scratch folder and is never committed.

## Documents

- `doc/plan.rst`: targets, budgets, clocking, latency, throughput, sizing and the RTL
  freeze.
- `doc/interface.rst`: ports, registers and ordering rules, the specification.
- `doc/microarchitecture.rst`: the units and the signals between them.
- `doc/floorplan.rst`: outline, memory columns, stations, pins, keep-out, grid, clock
  tree and scan.
- `doc/bus_plan.rst`: the wide buses' stations, layers and post-route slack.
- `doc/power.rst`: supply grid, bump feed points and memory power.
- `doc/model.rst`: the protocol models and what they found.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/testplan.rst`: the testbench's runs, coverage, the reset check and mutants.
- `doc/integration.rst`: what the quadrant must provide.
- `runs/README.rst`: the table of runs and a record of each.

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
figures below come from the flow of commit d059189 on it, unless a row names another
commit. The table gives each target against its latest measured figure and the run
that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput at two lanes | at least 2.0 descriptors per cycle | 2.000 | sign-off bench, `+test=workload` |
| R beat to bank write | at most 6 cycles | 5 cycles | `make latency` |
| Prefetch read to `cmd_valid` | at most 9 cycles | 7 cycles | `make latency` |
| Restart select | one cycle, register to register | one register stage (26 of 26 result bits), setup slack +40.0 ps, no exception | `make targets` |
| Core clock, SS and FF | setup and hold met at 1.11 GHz | sign-off: setup +25.0 ps, hold +5.6 ps, both modes, every corner | `runs/signoff-lanes2.rst` |
| Cells | about 80,000 | 118,645 synthesised, 144,247 placed, 155,512 final (taps and fill apart) | `runs/route-lanes2.rst`, `make targets` |
| SLVT share | at most 35% | 13.5% | `make targets` |
| Outline | 2:3 at 58% | core 224.21 x 336.15 um, die 228.54 x 340.65 um, 64.5% final | `doc/plan.rst`, section RTL freeze |
| Routing | signals M1 to M7, no violation | 0 router markers; global route ends 63 tracks over its derated capacity | `runs/route-lanes2.rst` |
| Static IR drop | at most 3% a rail | VDD 10.86%, VSS 7.98% worst | `runs/signoff-lanes2.rst`, `doc/power.rst` |
| Sign-off | SIGNOFF PASS | not passed: DRC (M6.W.2), IR drop and mutants open | `runs/signoff-lanes2.rst` |

### Sign-off

The whole sign-off ran on the final database of `runs/route-lanes2.rst` and was
finished in runs of single checks and groups (see the first open item below). The record is
`runs/signoff-lanes2.rst`.

| Check | Result |
|---|---|
| Timing, both modes, SS, TT and FF, extracted, 5% OCV | pass: setup +25.0 ps (func, SS), hold +5.6 ps (FF); 36 of 36 items |
| Electrical, corner and parasitic checks | electrical 13 of 13, corners 11 of 11, parasitics 3 of 3 |
| Equivalence and RTL checks | equiv 6 of 6, rtl 7 of 7 (`scan_en` at 0) |
| Crossings | pass, 7 of 7, with the register block's synchronisers and held data listed |
| Bench, coverage, gate-level simulation | bench 16 of 16, coverage 3 of 3, gatesim 24 of 24 |
| Mutants | open: 23 of 30 over all modules (bar 26); control logic passes |
| Placement, grid, macros, structure, size, design | all pass |
| Routing | pass, 6 of 6: no router marker, open, short or wire outside the die |
| LVS | pass, 7 of 7 (wiring traced to the cells' pins; the kit has no LVS deck) |
| DRC | open: 569 markers of M6.W.2 (maximum vertical width of M6) at the M5 to M8 via stacks |
| Power | pass, 4 of 4: 201.4 mW on the sustained workload at TT, 149.6 mW of it in memories |
| Static IR drop | open: VDD 10.86% and VSS 7.98% worst, both at the page-request table, against 3% |
| clocks, sdc, constrained, exceptions, levels, goals, faults, record | not finished: still running in the last run when the work stopped |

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
- The four-state reset check: no control output is unknown in 1,042 `clk` and 90
  `pclk` cycles after both resets (`make four-state-reset`).
- The throughput goal and both latency bounds.
- The restart select as one register-to-register cycle.
- The flow at full size to GDS in about seven minutes of layout at eight threads:
  stations in their pin channels, memories on the register tree, 16 scan chains, no
  router marker, setup and hold met in the flow's final report.
- The scan flush through all 16 chains (25,091 flops) on the final database.
- Equivalence of the routed netlist with the RTL, with `scan_en` at 0 and the scan
  outputs removed (52 s).
- The bus plan: every segment of the six wide buses keeps to its layers, stays off the
  keep-out on M1 to M5 and has positive slack, the least 36 ps (`doc/bus_plan.rst`).
- Clock figures at every sink, one corner a session (`make clock-report`): register
  latency 431.5 to 561.5 ps at SS and 236.9 to 316.1 ps at FF, the widest spread being
  the use of skew at the lanes' command and port clock gates; memory clocks
  331.9 to 502.3 ps at SS; clock slew at most 99.4 ps.

Open, each in `signoff/pending` or below with its figure:

- Sign-off has not passed. The whole run was split: after 76 minutes the design
  rule check had covered 23 of its 161 windows at two workers, so the run was stopped
  and the checks it had not reported ran in two runs of their own with more workers
  (`runs/signoff-lanes2.rst`). Every check has run on the same database, but not in
  one run. `make signoff` runs it whole.
- DRC: 569 markers of M6.W.2, the 640 nm maximum vertical width of M6, in the 161
  windows that the deck checked. They sit at the via stacks from the M5 straps to the
  1.6 um M8 straps, whose M6 pads take the M8 strap's height. Capping the rows of that
  connection in `flow/pdn.tcl` is the fix; it needs the layout and sign-off again.
- Static IR drop: 10.86% on VDD and 7.98% on VSS, both worst at the page-request
  table, against 3%. The power run gives 201.4 mW (2.7 W/mm2 over the core, against
  the 1.65 to 1.8 W/mm2 the plan assumed), with the regfiles at about four times the
  specification's power by their own views. The single-point run of review finding
  R15 was not made (`doc/power.rst`).
- Mutants: sign-off's check catches 23 of 30 over all modules (76.7%, bar 85%); the
  control-logic draw passes with 16 of 20. Six survivors cannot be seen at the ports
  and four wait for sharper tests (`doc/testplan.rst`, section Mutants).
- Global route ends 63 tracks over its derated capacity, on gcell edges that still
  have free tracks, mostly one to three tracks on M6 along the memory columns'
  edges. Detailed routing was started on it, although the plan asks for none, and
  finished with no marker. The `grt` target still fails on it.
- Review finding R1: twelve queues in lockstep reach 1.990 descriptors per cycle and
  eight reach 1.757, short of 2.0.
- Cell count: 118,645 synthesised cells against the 80,000 estimate, above the
  roughly 110,000 that sign-off is said to fit here. The run did fit (22 GB at three
  workers), but its design rule check alone needs about three hours at two workers.
- Weaknesses found along the way: the scan flush runs without delays; the rtl check
  rests 4 of 80,658 compare points on random simulation; the bench's message for a
  command mismatch prints garbled text; the four-state reset check is one scenario
  with one seed; the restart select's formal property (that the registered index is
  the oldest) was not written, only its structure and timing are checked.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs twelve steps, one make
call each: sign-off's lock, design, bench and mutant groups, the latency bench,
coverage, the four-state reset check, the flow at full size through detailed routing
to GDS, equivalence of the routed netlist, sign-off's early check, the floorplan and
scan check, the scan flush, the own target checks, the clock figures, and the own
checks on bad inputs, each of which must fail there.

| Target | What it does |
|---|---|
| `make bench` | the testbench's 12 runs in the two-state simulator |
| `make four-state`, `make four-state-reset` | the runs in the four-state simulator, and the reset check from an unknown start |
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
pictures), KLayout (the GDS merge), Yosys (the restart select check), jq and Python 3.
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

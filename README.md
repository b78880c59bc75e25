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
| Core clock, SS and FF | setup and hold met at 1.11 GHz | flow's final report: setup +25.9 ps, hold +6.1 ps; sign-off: see below | `runs/route-lanes2.rst` |
| Cells | about 80,000 | 118,645 synthesised, 144,247 placed, 155,512 final (taps and fill apart) | `runs/route-lanes2.rst`, `make targets` |
| SLVT share | at most 35% | 13.5% | `make targets` |
| Outline | 2:3 at 58% | core 224.21 x 336.15 um, die 228.54 x 340.65 um, 64.5% final | `doc/plan.rst`, section RTL freeze |
| Routing | signals M1 to M7, no violation | 0 router markers; global route ends 63 tracks over its derated capacity | `runs/route-lanes2.rst` |
| Static IR drop | at most 3% a rail | see below | sign-off `ir` |
| Sign-off | SIGNOFF PASS | see below | `make signoff` |

SIGN-OFF RESULTS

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

OPEN ITEMS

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

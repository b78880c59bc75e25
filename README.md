# Urmia-CSE

Urmia-CSE is the command-stream engine of a compute quadrant: it fetches 32-byte
descriptors for 64 hardware queues over a read-only AXI4 port, restores ring order,
keeps up to 32 descriptors a queue in a banked prefetch buffer, and issues them as
256-bit commands on two lanes. On a translation fault it freezes the queue, sends a page
request and reissues the queue's unfinished commands from their saved counters. It is
one flat ASAP7 block at 1.11 GHz with 32 SRAM macros.

![Placed layout](doc/images/urmia_cse_placed.png)

The design is **not signed off**. The table gives each target against the latest
measured figure, with the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput at two lanes | at least 2.0 descriptors per cycle | 2.000 | bench `+test=workload`, commit c4e107c |
| R beat to bank write | at most 6 cycles | 5 cycles | `make latency`, commit c4e107c |
| Prefetch read to `cmd_valid` | at most 9 cycles | 7 cycles | `make latency`, commit c4e107c |
| Restart select | one cycle, register to register | the compare of all 64 slots ends in registers in one cycle; the index is decoded from them in the next (see below) | `rtl/cse_restart_select.sv`, commit c4e107c |
| Core clock, SS, func, placed | WNS at least -45 ps after placement | -11.5 ps (TNS -25.5 ps) | runs `timing-lanes2`, commit c4e107c |
| Cells | about 80,000 | 115,616 synthesised, 135,094 placed | runs `timing-lanes2`, commit c4e107c |
| SLVT share | at most 35% | 12.7% after placement | runs `timing-lanes2`, commit c4e107c |
| Outline | 2:3 at 58% starting utilisation | core 223.6 x 335.3 um, die 228.0 x 339.8 um, 62.8% after placement | runs `timing-lanes2`, commit c4e107c |
| Clock tree, routing, GDS | built and signed off | clock tree with hold repair: setup -170 ps, hold +0.2 ps (run `cts-lanes2-gates`); global route: 2,211 tracks of overflow, setup -178 ps (run `grt-lanes2`); not detail-routed | commit 40e37c3 RTL |
| Static IR drop | at most 3% | not run yet | |
| Sign-off | SIGNOFF PASS | not run yet | |

## What is closed and what is open

Closed, with the runs named above:

- The specification (`doc/interface.rst`) and the plan with its derived sizes.
- Both protocol models finish with no error (`doc/model.rst`).
- The RTL at full size, two lanes, 32 macros.
- The testbench's 12 runs pass in the two-state simulator that sign-off uses and in
  the four-state one, and sign-off's bench check passes.
- The throughput goal (2.000 descriptors per cycle) and both latency bounds.
- Placed timing within the 45 ps allowed at placement, and the floorplan and scan
  check (47 items) on the placed design.
- CI: sign-off's lock, design, bench and mutant checks, the latency bench,
  synthesis and placement at full size, equivalence of the placed netlist with the
  RTL, sign-off's early check, the floorplan check and the own checks on bad inputs.

Open, each listed in `signoff/pending` or below with its figure:

- Mutants: sign-off's check catches 18 of 30 over all modules (bar 85%) and 13 of
  20 in control logic (bar 70%) on commit c4e107c; the survivors wait for directed
  tests.
- The lockstep run of review finding R1 reaches 1.990 descriptors per cycle with
  twelve queues in step, short of 2.0; eight queues in step reach 1.757 at the
  plan's turnaround, limited by eight commands in flight a queue.
- The restart select's result registers hold the presence of each ring position
  rather than the index itself, which is decoded in the following cycle on its way
  into the page-request table. Whether that meets the one-cycle target as written
  is open for review.
- The cell count is far above the 80,000 estimate and above the roughly 110,000
  synthesised cells that sign-off fits on this machine (`doc/plan.rst`, section
  Sizing parameter).
- After the clock tree the clock gates' enables miss by up to 146 ps, because the
  gates' clock pins sit about 200 ps ahead of their registers. The first global
  route overflows by 2,211 tracks, mostly on M6 over the prefetch columns, since the
  drain and bank read stations were placed in the spine and not in the pin channels
  (`doc/bus_plan.rst`). Detailed routing, GDS, power, IR drop, DRC, LVS and the
  whole sign-off run have not been done, and coverage is not yet measured. These
  clock-tree and route runs used the placement of the RTL before the timing fixes.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off groups
lock, design and bench, the latency bench, synthesis, floorplan and placement at full
size, the sign-off early check on the placed design, the floorplan and scan check, and
the own checks on bad inputs.

| Target | What it does |
|---|---|
| `make bench` | the testbench's 12 runs in the two-state simulator |
| `make four-state` | the same runs in the four-state simulator, with unknown control outputs after reset as errors |
| `make latency` | the two latency bounds |
| `make model` | the protocol models (outside CI; installs the model checker) |
| `make synth`, `make floorplan`, `make place` | the flow, each stage kept under `build/` |
| `make early`, `make check-floorplan` | the sign-off early check and the floorplan check on the placed design |
| `make signoff` | the whole sign-off run (outside CI) |

The project needs the machine's `signoff` command, which is its sign-off, and the
synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst`
names with their versions. The open tools used are Verilator, OpenROAD (for pictures),
jq and Python 3. `build/` is a scratch folder and is never committed.

## Documents

- `doc/plan.rst`: targets, budgets, clocking, latency, throughput and sizing.
- `doc/interface.rst`: ports, registers and ordering rules, the specification.
- `doc/microarchitecture.rst`: the units and the signals between them.
- `doc/floorplan.rst`: outline, memory columns, pins, keep-out, grid and scan.
- `doc/model.rst`: the protocol models and what they found.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/testplan.rst`: the testbench's runs.
- `doc/integration.rst`: what the quadrant must provide.
- `runs/README.rst`: the table of runs and a record of each.

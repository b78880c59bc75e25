# Urmia-CSE

Urmia-CSE is the command-stream engine of a compute quadrant. It fetches 32-byte
descriptors for 64 hardware queues over a read-only AXI4 port, restores ring order,
keeps up to 32 descriptors a queue in a banked prefetch buffer, and issues them as
256-bit commands on two lanes. On a translation fault it freezes the queue, sends a page
request and reissues the queue's unfinished commands from their saved counters. It is
one flat ASAP7 block at 1.11 GHz with 32 SRAM macros.

<img src="doc/images/urmia_cse_floorplan.png" width="300" alt="Floorplan">

The picture is the final layout without wires (`scripts/floorplan_image.py`, drawn by
`make final`): prefetch memories in blue, reorder and table regfiles in green, the
monitor keep-out hatched in red, standard-cell density in grey (darker is denser) and
the wide buses' stations in orange. The full layout picture is
`doc/images/urmia_cse_final.png`.

## Status

Release 1.0.1 (commit 2d88625) is **signed off**: in a clean checkout of that commit with
an empty build folder, `make signoff` rebuilt the layout to GDS and every own check
passed, the timed scan flush included, and its sign-off step with the release bars ended
`SIGNOFF PASS urmia_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.
That step was first killed when the machine ran out of memory and was then
run again, the same command in the same checkout (`doc/release.rst`). Release 1.0.1 is
release 1.0 with the shift constraints and the scan bench raising `pclk` half a period
after `clk`, so the layout and the RTL (frozen at f3d0161) are those of 1.0. Every figure
in the table comes from that run or from the bench and own checks of the same commit,
unless the row names another run.

ECO 1 (interface revision 1: the reissue mark in command bit 253 and the revision in
`ID`) is made on the release 1.0.1 database by `make eco1` and meets its goals. Its first
whole sign-off (working copy at commit 4824fff) ended SIGNOFF FAIL on one check,
electrical (a slew of 0.339 ns against 0.32 on the net that the new port bit's select
joined); since commit 88625eb the ECO buffers that load, a partial sign-off of the new
database passes electrical, slack and frozen (setup +40.1 ps, hold +8.0 ps), and the own
checks pass on it but for the mutants of the mark, where one of four survives. Its whole sign-off on the new database, `make signoff` over both
configurations and release 1.1 are open (`runs/eco1-lanes2.rst`). Every figure below is
release 1.0.1's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput at two lanes | at least 2.0 descriptors per cycle | 2.000 (64 queues); 1.990 with 12 queues in lockstep | sign-off bench, `+test=workload`; `+test=lockstep` |
| Fault resume | every queue resumes from its saved counters, no command lost or repeated | every command, reissues included, matches the reference model's prediction in order (tag, resume addresses, remaining count from the last report); a command outside the restart set fails the run, and each run ends with 64 free slots and every queue idle | `make bench`: `faults` (15 scenarios), `random` (3 seeds); `doc/testplan.rst` |
| R beat to bank write | at most 6 cycles | 5 cycles | `make latency` |
| Prefetch read to `cmd_valid` | at most 9 cycles | 7 cycles | `make latency` |
| Restart select | one cycle, register to register | one register stage, setup slack +61.0 ps, no exception | `make targets` |
| Core clock | setup and hold met at 1.11 GHz, every corner and mode | setup +40.8 ps (func, SS), hold +9.7 ps (func, FF); shift +1,277.5 / +9.9 ps; clk port skew 27.2 ps (at most 45) | `runs/shift-lanes2.rst`, release 1.0.1 |
| SLVT share | at most 35% | 10.1% | `make targets` |
| Outline | die at most 77,860 um2 | 228.54 x 340.65 um (77,852.9 um2) | sign-off goals |
| Routing | signals M1 to M7, no violation | 0 router markers, no open or short; global route 10 tracks over its derated capacity | `runs/signoff-release.rst`, `runs/gates-lanes2.rst` |
| Static IR drop | at most 3% a rail | VDD 2.63%, VSS 1.85% with the assumed bump array; up to 3.68% with it moved unless the corner is fed | `runs/signoff-release.rst`; `doc/power.rst` |
| Port budgets | inputs and outputs in their budgets | met in both modes at every corner (output setup +96.3 ps, output hold +47.4 ps) | `runs/signoff-release.rst` |
| Cells | about 80,000 | 118,613 synthesised, 154,662 placed at the end (taps and fill apart) | `runs/signoff-release.rst` |
| Sign-off | SIGNOFF PASS and every own check passing | SIGNOFF PASS, 29 checks with the release bars, lock included; every own check passing | `doc/release.rst`, release 1.0.1 |

## Open items

- Global route ends 10 tracks over its derated capacity (four attempts, the best at 2
  tracks not kept); detailed routing has no marker.
- Twelve queues in lockstep reach 1.990 descriptors per cycle, not 2.0 (review
  finding R1; three measured changes, none kept).
- With the bump array moved, IR drop reaches 3.12% to 3.68% unless a pad of each
  rail feeds the north-east corner, which the integration notes require; VDD 2.63%
  at the assumed position is over the plan's 2.5% margin.
- Cell count 118,613 against the 80,000 estimate.
- ECO 1: sign-off's electrical check failed on its first database (slew 0.339 ns
  against 0.32 on five pins of one net); the mended database passes the own checks and
  the partial sign-off in `runs/eco1-lanes2.rst`, but has had no whole sign-off, and
  `make signoff` over both configurations and release 1.1 have not been run.
- ECO 1: a mark taken from the slot lookup alone survives the bench, so
  `make eco1-mark-mutants` fails; the case that tells it apart (a DONE that frees the
  slot while its reissue waits for the saved count) has no bench case yet.

The whole list, with closed items, is `doc/status.rst`; the runs are in `runs/`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: seventeen steps, one make call
each, from sign-off's lock, design, bench and mutant groups through the flow at full
size to GDS and the own checks on the final database, each own check failing on its
bad inputs, then ECO 1 on that database to GDS with the lock, design, bench and mutant
groups of its configuration and its scan flush. From a clean clone of commit 5972652
with an empty home folder it passed in 34 minutes at eight threads, over the 30-minute
aim, so CI leaves to `make signoff` the ECO's own checks
other than the scan flush, and both whole sign-offs. `make signoff` rebuilds release
1.0.1 and ECO 1 to GDS, runs every own check on both databases and the whole sign-off
of both configurations one after the other, and fails at the end with the list of
what failed; by its parts' run times it takes about five hours, and it has not yet
run whole in this form.

| Target | What it does |
|---|---|
| `make bench`, `make four-state` | the testbench's 12 runs in the two-state and four-state simulators |
| `make coverage`, `make latency` | coverage over all runs, and the two latency bounds |
| `make four-state-reset` | the reset check from an unknown start at four seeds |
| `make restart-select-proof`, `make window-check` | the restart select's proof, and its assumption checked in the bench |
| `make synth` ... `make final` | the flow, each stage kept under `build/` and redone only when its inputs' content changes |
| `make equiv EQUIV_STAGE=6_final` | equivalence of the routed netlist |
| `make scan-flush`, `make scan-flush-timed` | the scan flush on the routed netlist, without and with delays |
| `make targets`, `make clock-report`, `make power-sources` | the own checks on the final database |
| `make views` | the hand-off views into `build/views` |
| `make eco1`, `make eco1-bench`, `make eco1-equiv` | ECO 1 on the routed database, the patched bench, the proof of the ECO netlist |
| `make eco1-scan-flush-timed`, `eco1-targets`, `eco1-clock-report`, `eco1-power-sources`, `eco1-views-check`, `eco1-mark-mutants` | the own checks on the ECO database and the patched copy |
| `make signoff` | everything above and the whole sign-off (outside CI) |

The project needs the machine's `signoff` command, which is its sign-off, and the
synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst`
names with their versions and steps. The open tools used are Verilator, OpenROAD (for
pictures), KLayout (the GDS merge), Yosys, SymbiYosys with z3, jq and Python 3.
`build/` is a scratch folder and is never committed.

## Documents

- `doc/interface.rst`: the specification. `doc/plan.rst`: targets, budgets and the
  RTL freeze. `doc/microarchitecture.rst`: the units.
- `doc/floorplan.rst`, `doc/bus_plan.rst`, `doc/power.rst`: the layout.
- `doc/integration.rst`: what the quadrant needs, and the hand-off views.
- `doc/testplan.rst`, `doc/design_review.rst`, `doc/model.rst`: verification.
- `doc/status.rst`: closed and open items. `doc/release.rst`: release 1.0.
- `runs/README.rst`: the table of runs and a record of each.

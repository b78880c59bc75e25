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

The RTL is that of release 1.1 (commit daa4f65). Two cases of its repairs are open:
a refused read of the last index of a reissue range loses its reissue flag, so a
member whose slot a DONE has freed can take a new slot, and with first beats spread
from 60 to 120 cycles the lanes miss up to 3 cycles in 30,000. A repair of the first,
with a lane share in fetch (commit 074b710), was reverted because sign-off's mutant
check failed on it, and it did not close the second (`runs/repair-lanes3.rst`).

The table gives the figures of release 1.1. Release 1.1 was not signed off: its
whole sign-off with the release bars ended `SIGNOFF FAIL urmia_cse: 28 passed;
failed: record` on the wire length alone, which a routing-only run with `--record`
has since renewed (`doc/release.rst`). Release 1.0.1 (commit 2d88625) was signed off
with the release bars. ECO 1 stays in `eco/eco1` and runs at commit 5972652.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput at two lanes | at least 2.0 descriptors per cycle | 2.000 (64 queues, and the sustained workload of the Performance conditions over 30,000 cycles); 1.993 with 12 queues in lockstep | sign-off bench, `+test=workload`, `+test=single_queue+sustained`; `+test=lockstep` |
| Fault resume | every queue resumes from its saved counters, no command lost or repeated | every command, reissues included, matches the reference model's prediction in order (tag, resume addresses, remaining count from the last report); a command outside the restart set fails the run, a member freed by a DONE before its reissue is skipped, and each run ends with 64 free slots and every queue idle | `make bench`: `faults` (15 scenarios), `half_beat+freed_reissue` (25 trials), `random` (3 seeds); `doc/testplan.rst` |
| APB order | an access starts after every earlier doorbell has been taken | a status read or disable right after an overflowing doorbell sees error 4 with AR held, and at `clk` periods of 6, 10 and 14 ns | `make bench`: `errors+doorbell_order` |
| R beat to bank write | at most 6 cycles | 5 cycles | `make latency` |
| Prefetch read to `cmd_valid` | at most 9 cycles | 7 cycles | `make latency` |
| Restart select | one cycle, register to register | one register stage, setup slack +47.8 ps, no exception | `make targets` |
| Core clock | setup and hold met at 1.11 GHz, every corner and mode | setup +35.3 ps (func, SS), hold +9.5 ps (func, FF); shift +1,379.9 / +9.5 ps; clk port skew 35.1 ps (at most 45) | release 1.1 sign-off |
| SLVT share | at most 35% | 11.1% | `make targets` |
| Outline | die at most 77,860 um2 | 228.54 x 340.65 um (77,852.9 um2), set in the flow | sign-off goals |
| Routing | signals M1 to M7, no violation | 0 router markers, no open, short or rule violation; DRC and LVS pass; global route 22 tracks over its derated capacity | release 1.1 sign-off, `runs/repair-lanes2.rst` |
| Static IR drop | at most 3% a rail | VDD 2.70%, VSS 1.79% with the assumed bump array (over the plan's 2.5% margin on VDD); with it moved, measured on release 1.0.1 only | release 1.1 sign-off; `doc/power.rst` |
| Cells | about 80,000 | 119,730 synthesised | `runs/repair-lanes2.rst` |
| Sign-off | SIGNOFF PASS and every own check passing | SIGNOFF FAIL, 28 checks passed with the release bars, lock included; failed: record (wire length 2.16% over the record); every own check passing | `doc/release.rst`, release 1.1 |

## Closed in release 1.1

- Register accesses keep APB order behind doorbells still inside the core, a restart-set
  member freed by a DONE before its reissue is skipped, and two lanes sustain 2.000
  commands per cycle, each in the cases of its bench part, which failed on commit
  39b0699 and passes (`runs/repair-lanes2.rst`). The second and third repairs left
  cases open (Status).
- The interface note and integration notes state the fifteen rules that were false or
  missing.
- The reissue mark's mutants are all caught (`make mark-mutants`), and the lookup-only
  mark is checked equal to the design in every `make window-check` run.
- The counter store's pin edges route with no marker, and the die is fixed at its
  derived outline.

## Open items

- Global route ends 22 tracks over its derated capacity (10 on release 1.0.1; four
  attempts on the earlier netlist, the best at 2 tracks not kept); detailed routing has
  no marker.
- Twelve queues in lockstep reach 1.993 descriptors per cycle, not 2.0 (review
  finding R1).
- IR drop with the bump array moved (up to 3.68% unless a pad of each rail feeds the
  north-east corner) was measured on release 1.0.1 and not again on this layout.
- Cell count 119,730 against the 80,000 estimate.
- A command that a port register already offers when a DONE frees its slot stays offered
  until accepted, so its tag can be given to another queue meanwhile; the interface
  note keeps every offered command stable, and no test drives it.
- The two open cases above (rows `bench:freed_last` and `bench:sustained_spread` in
  `signoff/pending`); their bench parts fail on this RTL and are kept on branch
  bench-repairs, off the test command. The Performance condition still states first beats within 120
  cycles, where the spread case loses up to 3 lane-cycles in 30,000.

The whole list, with closed items, is `doc/status.rst`; the runs are in `runs/`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: fourteen steps, one make call
each, from sign-off's lock, design, bench and mutant groups through the flow at full
size to GDS and the own checks on the final database, each own check failing on its
bad inputs. From a clean clone of commit 5ab87ce (the code of the later commits is
the same) with an empty home folder it passed all fourteen steps in 35 minutes at
eight threads, and rebuilt the layout with the release run's DEF checksum
(87a292e8). `make signoff` rebuilds the layout to GDS, runs every own check
and the whole sign-off, and fails at the end with the list of what failed.

| Target | What it does |
|---|---|
| `make bench`, `make four-state` | the testbench's 12 runs in the two-state and four-state simulators |
| `make coverage`, `make latency` | coverage over all runs, and the two latency bounds |
| `make four-state-reset` | the reset check from an unknown start at four seeds |
| `make restart-select-proof`, `make window-check` | the restart select's proof, and the bench with checkers of its slot window and of the slot lookup behind the reissue mark |
| `make mark-mutants` | mutants of the reissue mark and the revision, each of which the bench must fail |
| `make synth` ... `make final` | the flow, each stage kept under `build/` and redone only when its inputs' content changes |
| `make equiv EQUIV_STAGE=6_final` | equivalence of the routed netlist |
| `make scan-flush`, `make scan-flush-timed` | the scan flush on the routed netlist, without and with delays |
| `make targets`, `make clock-report`, `make power-sources` | the own checks on the final database |
| `make views` | the hand-off views into `build/views` |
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
- `doc/status.rst`: closed and open items. `doc/release.rst`: the releases.
- `runs/README.rst`: the table of runs and a record of each.
- `eco/eco1`: ECO 1 on the routed database of release 1.0.1, outside the build; its
  scripts run at commit 5972652, where the Makefile includes them (`runs/eco1-lanes2.rst`).

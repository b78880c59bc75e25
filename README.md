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

Release 1.2.1 (commit 86f2b61) is signed off with the release bars: the whole
sign-off ended `SIGNOFF PASS urmia_cse: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`, and every own check passed. It is the RTL of
release 1.2 on its layout with a slew ECO on the routed database, which resized
the one scan-enable inverter that release 1.2's sign-off failed on
(`runs/slew-eco-lanes4.rst`). The bench adds `ring_offsets`, the sustained
workload with ring bases inside their pages, which fails on release 1.1's RTL
and reads 2.000 on this one. The Performance condition allows a first beat
after 110 cycles while R carries a beat in every cycle until it comes. Release
1.2 (commit feb6f5a) repaired the freed last member of a restart set and the
lanes' share of memory, each with a bench part that fails on release 1.1's RTL.
ECO 1 stays in `eco/eco1` and runs at commit 5972652.

Every figure in the table comes from the layout of commit 86f2b61 (DEF MD5
b8b0c792): the sign-off's from the release run above on 86f2b61, `make targets`
and `make latency` from the own checks on 83ccff3 and 86f2b61 (same DEF), and
the moved bump arrays' IR from the power and ir checks of each case's
configuration on a56f120 (same DEF, `doc/power.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput at two lanes | at least 2.0 descriptors per cycle | 2.000 (64 queues; the sustained workload over 30,000 cycles at seeds 1 to 3, with first beats at 100 cycles and spread from 60 to 110, and with ring bases inside their pages, 1.99973 to 1.99983); 1.993 with 12 queues in lockstep | sign-off bench, `+test=workload`, `single_queue+sustained`, `random+sustained+sustained_spread+ring_offsets`; `+test=lockstep` |
| Fault resume | every queue resumes from its saved counters, no command lost or repeated | every command, reissues included, matches the reference model's prediction in order (tag, resume addresses, remaining count from the last report); a command outside the restart set fails the run, a member freed by a DONE before its reissue is skipped, also after a refused read, and each run ends with 64 free slots and every queue idle | `make bench`: `faults` (15 scenarios), `half_beat+freed_reissue+freed_last` (25 and 197 trials), `random` (3 seeds); `doc/testplan.rst` |
| APB order | an access starts after every earlier doorbell has been taken | a status read or disable right after an overflowing doorbell sees error 4 with AR held, and at `clk` periods of 6, 10 and 14 ns | `make bench`: `errors+doorbell_order` |
| R beat to bank write | at most 6 cycles | 5 cycles | `make latency` |
| Prefetch read to `cmd_valid` | at most 9 cycles | 7 cycles | `make latency` |
| Restart select | one cycle, register to register | one register stage, setup slack +45.5 ps, no exception | `make targets` |
| Core clock | setup and hold met at 1.11 GHz, every corner and mode | setup +56.1 ps (func, SS), hold +2.7 ps (func, FF); shift +1,391.7 / +2.7 ps; clk port skew 20.1 ps (at most 45) | release 1.2.1 sign-off |
| SLVT share | at most 35% | 17.5% | `make targets` |
| Outline | die at most 77,860 um2 | 228.54 x 340.65 um (77,852.9 um2), set in the flow | sign-off goals |
| Routing | signals M1 to M7, no violation | 0 router markers, no open, short or rule violation; DRC and LVS pass; global route 37 tracks over its derated capacity | release 1.2.1 sign-off, `runs/slew-eco-lanes4.rst` |
| Static IR drop | at most 3% a rail | VDD 2.71%, VSS 1.87% (over the plan's 2.5% margin on VDD) with the assumed bump array; with it moved up to 3.80% at the north-east corner, 2.62% with a pad of each rail fed there | release 1.2.1 sign-off; its power and ir checks on the moved arrays, `doc/power.rst` |
| Cells | about 80,000 | 121,134 synthesised | release 1.2.1 sign-off |
| Electrical | slew, capacitance and fanout within Liberty's limits | worst slew at SS 236 ps against 320 ps | release 1.2.1 sign-off |
| Sign-off | SIGNOFF PASS and every own check passing | SIGNOFF PASS, 29 checks passed with the release bars, lock and record included; every own check passing | `doc/release.rst`, release 1.2.1 |

## Closed in release 1.2.1

- The slew of the scan-enable tree: the flow held `scan_en` at 0 from global
  routing on, so no repair saw it. A slew ECO on the routed database frees the
  test inputs and repairs slew to 10% under the limit (`flow/route_slew.tcl`,
  `runs/slew-eco-lanes4.rst`).
- The lanes' drift at ring ends with memory at a fixed 100 cycles is now
  reproduced by the bench: `ring_offsets` fails on release 1.1's RTL (1.99927 at
  seed 1 alone, 1.99867 at seed 2 in the run list) and passes at seeds 1 to 6.
- The Performance condition covers first beats that wait only behind a beat in
  every cycle, as the sustained workload's do (115 to 116 cycles at the port).
- The global route's stamp no longer holds the checkout's folder.
- The moved bump arrays' IR cases ran again on this layout, after the release
  commit (sign-off's power and ir checks of each case's configuration).
- After the release commit, `resets` reads every queue's status and a status
  without an error expects code 0, which catches the last control-logic mutant
  of the draw: 19 of 20 in control logic, 27 of 30 over all modules (sign-off's
  bench and mutant groups on commit d6e6233).

## Open items

- Global route ends 37 tracks over its derated capacity (33 on M6); detailed routing
  has no marker.
- Twelve queues in lockstep reach 1.993 descriptors per cycle, not 2.0 (review
  finding R1).
- IR drop with the bump array moved reaches 3.80% on this layout unless a pad of each
  rail feeds the north-east corner, which the integration note requires.
- Cell count 121,134 against the 80,000 estimate.
- A command that a port register already offers when a DONE frees its slot stays offered
  until accepted, so its tag can be given to another queue meanwhile; the interface
  note keeps every offered command stable, and no test drives it.
- With ring bases inside their pages the lanes lose 3 to 11 lane-cycles in 30,000
  (2.000 at three decimals, not a command on each lane in every cycle): single
  reads of the prefetch buffer refused outside a lane's turn empty its queue, the
  lane read path of review finding R1 (row in `signoff/pending`). With first
  beats spread to 120 cycles,
  outside the Performance condition, a lane idles in up to 8 cycles of 30,000.
- The twelve bench runs take 97 to 123 s together, over the 40 s that sign-off asks
  for.
- The handshake's answer toggle is a mutant that no run catches; the specification
  does not bound the completion time that it changes.

The whole list, with closed items, is `doc/status.rst`; the runs are in `runs/`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: fourteen steps, one make call
each, from sign-off's lock, design, bench and mutant groups through the flow at full
size to GDS and the own checks on the final database, each own check failing on its
bad inputs. From a clean clone of commit 091369e with an empty home folder it passed
all fourteen steps in 30 minutes at eight threads (a56f120: 33 minutes, 86f2b61: 37),
and rebuilt the layout with the release run's DEF checksum (b8b0c792). `make signoff` rebuilds the layout to GDS,
runs every own check and the whole sign-off, and fails at the end with the list of
what failed.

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

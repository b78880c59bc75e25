repair-lanes2
=============

The layout of release 1.1: interface revision 1 taken into the RTL, with the
repairs of doorbell order, freed reissue slots and the lane read path, laid
out anew from synthesis on the flow of release 1.0.1. ECO 1 on the routed
database of release 1.0.1 (``runs/eco1-lanes2.rst``) is replaced by this
layout, and its scripts in ``eco/eco1`` run at commit 5972652 only.

Repairs
-------

Each repair has a bench run that failed on the RTL of commit 39b0699, which
is release 1.0.1 with interface revision 1, and passes on the repaired RTL.

================  ==========================================  ==============================
Run               On commit 39b0699                           Repaired (commit 230b433)
================  ==========================================  ==============================
doorbell_order    status read 0x01 after an overflowing       pass
                  doorbell, disable ends at 0x02, a stale
                  doorbell fetches after a re-enable
freed_reissue     the freed index offered with a new tag      pass
                  or with the freed tag
sustained         1.996 commands per cycle, lane 0 idle in    2.000, pass
                  96 cycles of 30,000
================  ==========================================  ==============================

* Doorbell order. A doorbell popped from the FIFO waited in the register
  block's doorbell register and in fetch's pick, gather, size and burst
  stages, while a later access had already started once the FIFO read empty.
  Fetch now raises ``doorbell_busy`` until its burst stage has raised ``P`` or
  recorded the overflow, and the access engine waits for it and for its own
  doorbell register.
* Freed reissue slots. The reissue range counted ring indices, and every index
  of the range could allocate, so an index whose slot a DONE had freed took a
  new slot, or kept the freed tag while it waited for its saved count. The
  lookup now answers without ``alloc_valid``, a lane asks for a new slot only
  outside the range, an index without a slot is skipped and counted, and a
  descriptor or command whose tag a DONE frees is dropped before the port
  register. A command that a port register already offers stays, as every
  offered command does.
* Lane read path. Outside its turn at the head of the read order a lane's pair
  request was refused often enough to use up the room of the next read at the
  head, which then read a single. A lane now asks for a pair outside its turn
  only if a pair still fits in the next cycle. That alone left input G at
  1.996 to 2.000 over eight seeds, because fetch's round-robin passed over a
  queue with an operation in flight, which then waited a whole round, and one
  lane ran short of descriptors. The pick now waits at such a queue.

Bench figures on the repaired RTL (``make bench``): workload 2.000, lockstep
1.993 (1.990 before), eight queues in lockstep 1.827 (1.757), eight queues with
a turnaround of 6 cycles 1.994 (1.993), single queue 0.193, sustained 2.000.
The latency bounds stay at 5 and 7 cycles.

Random seeds 4 to 60 pass on the repaired RTL. Seed 36 had failed on every RTL
because the bench's reference model took an R error at the port, while the
engine records it as the beat leaves the reorder buffer, behind the beats
requested before it. The reference model now counts a doorbell as posted
until the engine shows the error.

Floorplan
---------

The first layout of the RTL with interface revision 1 stopped in detailed
routing with 1,115 markers on M4 along the pin edge of the counter store's
west file (x = 156.30 um), which the release had routed clean. That edge stood
0.55 um from an M5 strap pair, M5 tracks ran through both files' pin columns,
and the file's tied and buffered write inputs (193 tie cells, 149 hold and 142
repair buffers in a 4.5 um strip) stood against it.

The router's report of the first layout::

    Violations left: 535 Metal Spacing on M4, 178 Lef58SpacingEndOfLine on M4, 172 Lef58EolKeepOut on M4, 132 Short on M4, 90 Corner Spacing on M4, 3 Open, 2 DeadEnd, 1 Cut Spacing on V4.
      20 at ( 156.30 181.49 ) - ( 156.32 182.81 ): pins or wires hemmed in by obstructions or supply wires
    [WARNING DRT-9910] 1115 violations are left after 4 rounds; this layout does not close.

========================================  =======================  ==========
Counter store                             Markers after the route  Where
========================================  =======================  ==========
14 um channel, as in release 1.0.1        1,115                    west pins
Band channel, off the M5 tracks           125                      west pins
Same, with 3 um pin corridors             0
========================================  =======================  ==========

The store now takes the north band's 15.68 um channel, both pin edges stand
2.1 to 3.0 um from an M5 strap pair and off the M5 tracks, and a 3 um corridor
along each file's pin edge has no rows. The repaired netlist also grew the
outline that the flow sized at 58% to 228.92 x 341.21 um, over the die limit,
so the outline is now set to the derived 228.54 x 340.65 um. The memory script's
own check of at least 2 um holds on the fixed outline.

Layout
------

``make final`` at eight threads on commit ab133e7: 119,730 synthesised cells
(118,613 in release 1.0.1), global route 22 tracks over its derated capacity
(10 before), detailed routing with no marker, setup +32.9 ps in the flow's
final report.

Sign-off
--------

A partial run (``--only slack,electrical``) on this layout passed both, with
setup +35.3 ps and hold +9.5 ps. A partial run with ``--record`` (bench, size,
placement, slack, power, parasitics) then renewed 22 figures of
``runs/signoff.csv``. The whole sign-off with the release bars in a clean
checkout passed 28 checks and failed the record on the wire length alone:

From the clean-checkout sign-off log::

    PASS  routing      6 of 6 items passed, 5974 s
    PASS  drc          3 of 3 items passed, 2453 s
    PASS  lvs          7 of 7 items passed, 858 s
    PASS  slack        36 of 36 items passed, 1235 s
    FAIL  record       28 of 29 items passed, 0 s
            fail wire_length_um: 1.6992e+06, recorded as 1.6632e+06 (within 3.33e+04)
    SIGNOFF FAIL urmia_cse (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

==============================  =============  =============
Figure                          Release 1.0.1  Release 1.1
==============================  =============  =============
Setup, func SS (ps)             +40.8          +35.3
Hold, func FF (ps)              +9.7           +9.5
clk port skew (ps)              27.2           35.1
Static drop VDD / VSS           2.63% / 1.85%  2.70% / 1.79%
Power (mW)                      269.8          270.3
Wire length (um)                1,663,230      1,699,191
Synthesised cells               118,613        119,698
Mutants, all / control          26/30, 18/20   26/30, 18/20
==============================  =============  =============

The record run left out the routing check, which alone gives the wire length
and takes most of two hours, so that figure kept release 1.0.1's value and
missed the 2% bar by 0.16 points. A routing-only run with ``--record`` then
renewed it (1,699,191 um; the routing check took 16 minutes alone). Not done:
a second release run.

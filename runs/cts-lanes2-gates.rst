cts-lanes2-gates
================

Clock tree and hold repair on the placement of `ci-lanes2`_, as in
`cts-lanes2`_, to recover the setup that the clock gates lose. The placement
and the tree are unchanged. The clock tree hook now repairs setup on the
tree's own latencies before it pads hold, and reports the gate checks apart
from the register ends.

Cause
-----

Every clock gate sits behind ``cse_clock_gate`` and drives 240 to 648
registers spread over up to 190 x 245 um of the spine. The tree builder
balances the subtree behind each gate against the rest of the tree, so the
gate's clock pin sits near the root, about 200 ps into the tree, against
about 390 ps at the registers that launch its enable. Both inputs of a gate,
the enable (ENA) and the test enable (SE), are timed to that early pin and
lose the difference.

* Before the change, the worst enable check was -340.0 ps, at the first
  multiply stage gate of lane 0. Its enable comes from the in-flight table
  (``u_fault.slot_queue``), launched at 391 ps, and the gate's clock pin is
  at 199 ps.
* The test enables are timed the same way. ``scan_en`` has a 450 ps input
  budget in the flow, which leaves it free for hold repair of the shift
  paths. Sign-off holds it at 0 in this mode, so these ends are not real
  functional paths, but they count in the flow's own figures.
* The step never repaired setup. The stock repair of the step was skipped in
  favour of the hold hook, so the enable nets still carried the sizes chosen
  for ideal clocks.

What we tried
-------------

We first split every gate into copies, each driving one group of nearby
registers and placed at the group's centre, so that the subtree behind each
copy is shallow and its clock pin sits deeper. The copies share the gate's
clock, enable and test enable. With groups of at most 24 registers the 41
gates became 537, and the copies' clock pins moved to 240 to 280 ps. The
enables, however, then fan out over the whole span of the registers, and the
net repair put chains of weak buffers on them (with copies of 96, two BUFx3
of 121 and 136 ps on one enable). Enable and test enable slack both got worse, with and without
setup repair. Groups of 96 did no better. The split is therefore not in the
flow. We also let the tree builder spend up to 90 ps of skew on purpose where
it pays, with setup repair after it. It found nothing to gain and built the
same tree, with the same figures as setup repair alone.

Setup repair in the hook, on the tree as built, fixed most of it. It resized
67,297 cells (52,017 of them to another threshold voltage), inserted 2,352
buffers and removed 10,201, and the SLVT share fell from 12.3% to 7.8% of the
cells. Hold repair after it needed 6,505 cells instead of 7,747.

Results
-------

Slack in ps at the slow corner, functional constraints with the tree marked
as built, placement parasitics. TNS is the hook's ``report_tns`` over every
group, first with ``scan_en`` free as the flow has it and then held at 0 as
sign-off has it.

========================  =============  =============  =============  =============  ====================
Figure                    `cts-lanes2`_  Copies of 24   Copies of 96   Setup repair   Copies of 24, repair
========================  =============  =============  =============  =============  ====================
Clock gates               41             537            147            41             537
Latency of clk            368.5 - 389.3  385.6 - 414.0  398.4 - 422.6  368.5 - 389.3  385.6 - 414.0
Enable (ENA) WNS          -340.0         -442.7         -395.6         -146.0         -163.6
Enable TNS, ends failing  -2,406, 14     -40,398, 210   -9,720, 48     -786, 9        -6,436, 89
Test enable (SE) WNS      not split out  -653.1         not split out  -143.5         -169.2
Other ends WNS            -403.4         -653.1         -560.3         -187.0         -209.8
Register ends of clk WNS  -403.4         not taken      not taken      -170.2         not taken
TNS, every end            -1,025,025     -1,384,298     -1,165,218     -343,540       -1,005,757
WNS, scan_en held at 0    -403.4         not taken      not taken      -170.2         not taken
TNS, scan_en held at 0    -177,443       not taken      not taken      -44,356        not taken
Hold after repair         +0.7           +0.1           +2.3           +0.2           +1.2
Hold cells                7,747          6,678          5,951          6,505          6,385
Before memory inputs      1,017          1,412          980            890            1,362
========================  =============  =============  =============  =============  ====================

Without setup repair the hook reported the test enables together with the
other ends. With copies of 24 the worst of them was a test enable, and
before the change it was a register of a lane's multiplier. With copies of
96 it was not looked at. Held at 0, ``scan_en`` leaves the TNS of
`cts-lanes2`_ at -177,443 ps, which is the figure that its record quotes.

The worst enable check after the change is -146.0 ps, at the command port
gate of lane 0. Its enable starts at ``cmd_ready[0]``, whose 450 ps budget
counts from the mean clock arrival of 396 ps, and reaches the gate at 1,150
ps through eleven inverters and four gates, while the gate's clock pin is at 197 ps. The same
path would meet with 52 ps to spare if the gate's clock pin sat at the depth
of the registers. This remaining loss lies in the placement: the lane's port
registers and the registers that feed its enable are spread from the south
pins up to y = 245 um, which is what makes the gate's subtree deep. Nine
enables still fail, the worst five of them in the lanes, and we expect them to follow the
RTL timing work on the lanes and a placement that keeps the port registers at
the south edge.

The worst of the other ends, -187.0 ps, are the scan inputs' select pins
of the APB handshake's held data (``u_regs.u_handshake.request_held``), on
``pclk`` flops reached from ``scan_en`` under the crossings' one-period
bound. Like the gates' test enables they exist only while the flow leaves
``scan_en`` free. The worst register end of ``clk``, -170.2 ps, is in the
carry-save stages of a lane's resume-address multiplier
(``u_source.carry_save_sum``), which is RTL timing and not part of this
change.

Not checked: the shift mode, the fast corner's setup, extracted parasitics
and the early check on this database. The clock tree step is still outside
CI. The tool's lines are kept in ``tools/logs/cts-lanes2-gates.txt``.

.. _ci-lanes2: ci-lanes2.rst
.. _cts-lanes2: cts-lanes2.rst

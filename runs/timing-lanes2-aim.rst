timing-lanes2-aim
=================

A diagnostic at ``NUM_LANES`` = 2 that shows how much of the placed slack
synthesis gives away. Synthesis builds every path up to its own estimate of
the clock and trades the time that is left for area, and the estimate does not
see the long wires and single-drive cells of the placement. We ran the same
RTL twice, once with the committed synthesis script and once with a copy that
aims at 90% of the period and changes nothing else. The copy stayed outside the
repository, and the flow was otherwise unchanged.

Results
-------

=================  ==================  ==================  =========  =========
RTL                WNS, 100% (ps)      WNS, 90% (ps)       TNS, 100%  TNS, 90%
=================  ==================  ==================  =========  =========
Second pass        -191                -69                 -10,125    -371
Third pass         -128                -50                 -54,405    -474
Sixth pass         -175                -116                -12,118    -20,765
Eleventh pass      -151                -68                 -4,024     -882
=================  ==================  ==================  =========  =========

The margin raised the worst slack by 59 to 122 ps in every pair and cut the
total in three of four. Synthesized cells changed by -0.1% to +2.3% and placed
cells by -5.3% to +1.4%. With the margin, the paths that still failed were
those of real depth (the lane's read pick, the fetch's burst limits and the
progress check), which the later passes of `timing-lanes2`_ took apart.

With the committed script, the worst path moved from unit to unit between
passes: the 64-bit sum of a resume address in four of the eleven (up to
-175 ps), and otherwise the read pick, the burst limits, the rewind inside the
lane or the register block's read-back. Small RTL changes elsewhere moved
these paths by 100 ps or more, because synthesis had sized each of them to
just meet its estimate.

Not checked: hold, clock tree, routing and the shift mode's timing.

.. _timing-lanes2: timing-lanes2.rst

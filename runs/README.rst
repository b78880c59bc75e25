Runs
====

Each run that decided something has a record beside this table. Slack is in
ps at the slow corner in functional mode, with the scan enable held at 0 and
wires estimated from the placement, or from the global routes once they
exist. TNS sums every path group. Area is the standard cells' placed area,
taps and memories apart. Hold, overflow and DRC wait for the clock tree and
the router. DRC counts the router's markers, or the deck's markers in sign-off's
row, and a final row's overflow is that of its global route. "Not kept" marks a
figure whose report a later run overwrote before it was read.

=======================================  ============  =======  ==========  =======  ========  =======  ==========
Run                                      Stage         WNS      TNS         Hold     Overflow  DRC      Area (um2)
=======================================  ============  =======  ==========  =======  ========  =======  ==========
`place-lanes2`_                          placement     -3,289   -1,403,790  not run  not run   not run  21,627
`place-lanes2`_, bound to synchronisers  placement     -3,201   -1,532,336  not run  not run   not run  21,679
`place-lanes3`_                          placement     -3,301   -2,094,085  not run  not run   not run  25,529
`place-lanes2-ports-cut`_                placement     -411     -148,752    not run  not run   not run  22,528
`ci-lanes2`_                             placement     -384     -124,091    not run  not run   not run  22,458
`cts-lanes2`_                            clock tree    -403     -177,393    +0.7     not run   not run  23,332
`cts-lanes2-gates`_                      clock tree    -170     -44,356     +0.2     not run   not run  22,733
`grt-lanes2`_                            global route  -178     -58,699     -13.3    2,211     not run  22,733
`timing-lanes2-rtl`_                     placement     -144     -6,389      not run  not run   not run  19,864
`timing-lanes2-aim`_, synthesis at 90%   placement     -50      -474        not run  not run   not run  20,006
`timing-lanes2`_                         placement     -11.5    -25.5       not run  not run   not run  20,027
`route-lanes2`_, global route            global route  -46.3    -81.4       +3.4     73        not run  not run
`route-lanes2`_, final                   final         -18.9    -21.8       +0.9     73        0        21,424
`route-lanes2`_, gate skew, final        final         +33.6    0           -0.5     67        0        21,790
`route-lanes2`_, hold margin, final      final         +25.9    0           +6.1     63        0        21,802
`signoff-lanes2`_, same layout           sign-off      +25.0    0           +5.6     63        569      21,802
`grid-lanes2`_, new grid, final          final         +19.6    0           +1.0     9         0        not run
`grid-lanes2`_, route hold ECO, final    final         +23.1    0           +5.6     9         0        22,194
`signoff-grid-lanes2`_, same layout      sign-off      +33.4    0           +5.4     9         0        22,194
`gates-lanes2`_, final                   final         +42.4    0           +10.0    10        0        21,737
`signoff-gates-lanes2`_, same layout     sign-off      +40.8    0           +9.7     10        0        21,737
`grt-lanes2-clear`_, no memory stacks    global route  +20.8    0           +10.1    2         not run  not run
`signoff-release`_, clean checkout       sign-off      +40.8    0           +9.7     10        0        21,737
`shift-lanes2`_, shift constraints       sign-off      +40.8    0           +9.7     10        not run  21,737
`shift-lanes2`_, clean checkout 1.0.1    sign-off      +40.8    0           +9.7     10        0        21,737
`eco1-lanes2`_, ECO on release 1.0.1     final         +42.0    0           +9.8     0 added   0        not run
`eco1-lanes2`_, first ECO, sign-off      sign-off      +39.4    0           +7.8     0 added   0        21,741
`eco1-lanes2`_, slew buffer, final       final         +42.2    0           +10.0    0 added   0        not run
`eco1-lanes2`_, slew buffer, partial     sign-off      +40.1    0           +8.0     not run   not run  not run
`repair-lanes2`_, first layout           detail route  not run  not run     not run  not kept  1,115    not run
`repair-lanes2`_, store channel          detail route  not run  not run     not run  not kept  125      not run
`repair-lanes2`_, pin corridors, final   final         +32.9    0           +10.2    22        0        21,872
`repair-lanes2`_, same layout, partial   sign-off      +35.3    0           +9.5     not run   not run  not run
`repair-lanes2`_, clean checkout 1.1     sign-off      +35.3    0           +9.5     22        0        21,872
`repair-lanes3`_, 074b710, final         final         +43.96   0           +12.06   42        0        22,088
`repair-lanes4`_, dd27982f, stopped      sign-off      +55.7    0           +11.1    not run   not run  21,774
`repair-lanes4`_, 8af5b1cd, final        final         +38.25   0           +11.06   37        0        22,236
`repair-lanes4`_, 8af5b1cd, record       sign-off      +42.7    0           +11.1    not run   not run  21,921
`repair-lanes4`_, c9552997, final        final         +45.50   0           +3.27    37        0        22,242
`repair-lanes4`_, release 1.2            sign-off      +56.1    0           +2.7     37        0        21,928
`slew-eco-lanes4`_, b8b0c792, final      final         +45.50   0           +3.27    37        0        22,242
`slew-eco-lanes4`_, 83ccff3, stopped     sign-off      passed   0           passed   not run   not run  not kept
`slew-eco-lanes4`_, release 1.2.1        sign-off      +56.1    0           +2.7     37        0        21,928
`slew-eco-lanes4`_, moved bump arrays    sign-off      not run  not run     not run  not run   not run  not run
`ring-offsets-lanes4`_, bench study      bench         not run  not run     not run  not run   not run  not run
=======================================  ============  =======  ==========  =======  ========  =======  ==========

.. _place-lanes2: place-lanes2.rst
.. _place-lanes3: place-lanes3.rst
.. _place-lanes2-ports-cut: place-lanes2-ports-cut.rst
.. _ci-lanes2: ci-lanes2.rst
.. _cts-lanes2: cts-lanes2.rst
.. _cts-lanes2-gates: cts-lanes2-gates.rst
.. _grt-lanes2: grt-lanes2.rst
.. _timing-lanes2-rtl: timing-lanes2-rtl.rst
.. _timing-lanes2-aim: timing-lanes2-aim.rst
.. _timing-lanes2: timing-lanes2.rst
.. _route-lanes2: route-lanes2.rst
.. _signoff-lanes2: signoff-lanes2.rst
.. _grid-lanes2: grid-lanes2.rst
.. _signoff-grid-lanes2: signoff-grid-lanes2.rst
.. _gates-lanes2: gates-lanes2.rst
.. _signoff-gates-lanes2: signoff-gates-lanes2.rst
.. _grt-lanes2-clear: grt-lanes2-clear.rst
.. _signoff-release: signoff-release.rst
.. _shift-lanes2: shift-lanes2.rst
.. _eco1-lanes2: eco1-lanes2.rst
.. _repair-lanes2: repair-lanes2.rst
.. _repair-lanes3: repair-lanes3.rst
.. _repair-lanes4: repair-lanes4.rst
.. _slew-eco-lanes4: slew-eco-lanes4.rst
.. _ring-offsets-lanes4: ring-offsets-lanes4.rst

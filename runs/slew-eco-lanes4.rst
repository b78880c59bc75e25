Slew ECO on the routed database, two lanes
==========================================

The whole sign-off of release 1.2 (layout c9552997) failed its electrical check
on one net at SS, in both modes:

.. code-block:: text

   rebuffer23735/A                         0.320000    0.335854   -0.015854 (VIOLATED)
   ...
   rebuffer14641/Y                         0.320000    0.334989   -0.014989 (VIOLATED)

Cause
-----

The net belongs to the scan-enable tree. Its driver, ``rebuffer14641``, is an
INVx1 left by repair at global route, and it drives nine inverters and buffers of
that tree. From global routing on the flow times the functional mode with
``scan_en`` held at 0 (``test_mode`` is held from the start), and a constant net
has no slew in the flow's timer, so neither the global route's repair nor the
route step's repair at a 35% margin saw this net. Read with ``scan_en`` free, the
flow's own extraction gives 342 ps at SS on it, more than sign-off's 336 ps, so
the earlier reading of "under the limit" came from the held input, not from the
extraction.

Fix
---

``flow/route_slew.tcl`` runs on the routed database ahead of the fill cells, in
the fill-cell step, which now restarts from the detailed route. It extracts the
routes, frees ``scan_en`` and ``test_mode``, repairs slew and capacitance to 10%
under the limit, and rips up and routes again only the nets of cells that the
repair added, resized or moved. Both inputs are constant in sign-off's modes, so
no timed path runs through what the step changes.

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   Slew ECO cell: rebuffer14641 INVx2_ASAP7_75t_SL
   Slew ECO: 1 cells added, resized or moved; 2 nets, 2 ripped up
   Slew ECO: 0 router marker(s) left

The DEF (MD5 ``b8b0c792``) differs from c9552997 in that cell, its two nets and
two fill cells beside it. The route stage ran again first, since its settings'
stamp held the checkout's folder, and gave the same routes.

Results
-------

=====================================  ==============  ==============
Figure                                 c9552997        b8b0c792
=====================================  ==============  ==============
net14624 slew at SS, flow, scan free   342 ps          132 ps
Worst slew at SS, sign-off             336 ps (fails)  236 ps
Setup, flow's final report             +45.50 ps       +45.50 ps
Hold, flow's final report              +3.27 ps        +3.27 ps
Setup at SS, sign-off                  +56.1 ps        +56.1 ps
Hold at FF, sign-off                   +2.7 ps         +2.7 ps
Power, sign-off                        270.9 mW        270.9 mW
=====================================  ==============  ==============

Every own check passed on the new layout. The first whole sign-off with the
release bars on it (commit 83ccff3) was stopped after its electrical check
had read the slew as above and failed only on the pending row that nothing
failed under any more. With the row removed and the bench's ``ring_offsets``
added, the whole sign-off of release 1.2.1 (commit 86f2b61) ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1031 s
   PASS  slack        36 of 36 items passed, 1044 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS urmia_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A clean clone of 86f2b61 passed CI in 37 minutes at eight threads and rebuilt
the same DEF.

The stopped run's electrical check, before the row was removed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1584 s
           fail pending/slew/*/SS: nothing fails under the pending row urmia_cse:electrical:slew/*/SS: remove the row

Its slack check passed (36 of 36); its figures were not kept, since the next
run emptied the folder.

After the release run, the moved bump arrays' configurations ran their power
and ir checks on this layout (``doc/power.rst``): 3.22% to 3.80% at the
north-east corner where no pad of the far rail lies near it, and 2.53% and
2.62% with one pad of that rail fed there.

.. code-block:: text

   fail drop/VDD: 3.7991 % (at most 3), 26.6 mV at u_fault.g_table[1].u_sram.u_macro (222.188, 310.272)   corner_vdd
   drop/VDD: 2.5293 % (at most 3), 17.7 mV at memory_clock_buffer_27 (87.588, 322.65)                      corner_vdd_fed

Not done, to keep the signed layout: the route step's own slew repair could
free the test inputs as this stage does, which would make the stage needless;
the stage repeats that step's bookkeeping of changed cells and nets rather
than sharing it.

Not checked: hold through the resized inverter, since sign-off holds
``scan_en`` constant in both modes and times no path through it; the shift
mode's switching of ``scan_en`` is judged by slew alone.

pme_mesh_progress-5: the slew repair ahead of the route
=======================================================

``make progress LEVEL=pme_mesh THREADS=8 -o build/pme_mesh/final.odb -o
build/pme_mesh/final.spef`` on the build of run release-3, as runs -3 and
-4. Commit 511c111 runs ``eco/electrical.tcl`` on the placed ECO too
(placement estimates of the ECO's nets, ahead of the placed timing repair),
so that the first route joins its buffers and run -4's second detailed
route of the whole top (49 minutes) falls away. The placement came from
the cache (its inputs unchanged since run -4).

Stages
------

=================  ==================================================  ========
stage              what it did                                         time
=================  ==================================================  ========
slew, placed       on placement estimates: 30 pins of the ECO's nets   4 min
                   over the slew limit (``status_data[10]`` to
                   ``[21]`` SE, ``carry_word[17]`` and ``[42]`` SI,
                   new QN outputs), 9 nets to repair; 16 buffers, 4
                   resized cells put back; after it 0 of the ECO's
                   pins over 270 ps
repair             153 hold buffers (161 in -4); setup +0.2 ps, hold   5 min
                   +0.4 ps on the release's parasitics and estimates
route, first       1,241 nets; markers 5,380 and 947, then a stop on   47 min
                   DRT-1231: ``Pin snapshot_origin\[4\]$_DFFE_PP_/SE
                   does not have access point``; the cell joined
                   ``ECO_ROUTE_BLOCKED`` (43474c5)
route, second      1,245 nets; no DRT-1231; markers 5,414, 913, 736,   54 min
                   52, 2, 2, 0; ``check_antennas`` 0 violations
slew, routed       on the route's extraction: 0 pins over a limit      4 min
                   (51 in -4 at this point); 7 of the ECO's nets over
                   270 ps
=================  ==================================================  ========

The routed stage as committed then (511c111) repaired the ECO's nets over
the target too, and added 8 buffers on those 7 nets, which would have
needed a second detailed route. The run was stopped there, in the routed
timing repair. Since a net that no buffer joins is not routed again, its
extracted slew is final, so the routed stage now repairs only nets over a
limit (935d8cc), and the target serves the placed stage's
estimates and how far a repaired net is mended. The stages from the routed
electrical repair on ran again with that change:

=================  ==================================================  ========
stage              what it did                                         time
=================  ==================================================  ========
slew, routed       0 pins over a limit, 0 nets to repair, 0 buffers    4 min
                   (36 pins of the ECO's nets between 270 and 320 ps,
                   left as routed)
timing repair      setup -12.8 ps, hold +0.7 ps before; 160 existing   2 min
                   cells to a faster threshold flavour of the same
                   footprint, no new cell; setup +0.5 ps, hold +0.7
                   ps
final route        no net to reroute                                   0 min
fill, final, GDS   773 fillers; setup +0.5 ps, hold +0.7 ps (flow's    4 min
                   extraction); no pin over a slew or capacitance
                   limit (``final_electrical.txt`` empty); 0 cells
                   off the list
=================  ==================================================  ========

From the cached placement to the picture the stages took about 75 minutes
with one detailed route, against 61 minutes for run -4 from its reused
route plus 49 for its second route (the stopped route of 47 minutes not
counted).

.. image:: pme_mesh_progress-5.png
   :alt: routed pme_mesh_progress-5, the ECO's new cells marked in red at the spine centre, in the south channel between u_engine2 and u_engine3 and along the spine to the west

Figures
-------

========================================  =========================
figure                                    pme_mesh_progress-5
========================================  =========================
cells added                               798 (629 logic, 16 slew
                                          buffers, 153 hold buffers)
gates removed                             210
threshold swaps of existing cells         160 (routed repair)
nets rerouted                             1,245 by the ECO's route,
                                          none after it
ECO detailed route                        0 markers, after one stop
                                          on DRT-1231
setup at SS, hold at FF (flow's own       +0.5 ps, +0.7 ps
extraction, ``final.log``)
design area                               92,096 um2 (74%)
========================================  =========================

Own checks on the final database
--------------------------------

.. code-block:: none

   bump_sources.py --check      PASS  bump_sources: up to date
   frozen_except.py --check     PASS  210 removed gates listed
   scan_shift.py                PASS  shift 16 to 18: pattern out after 4668, 4669 (inverted), 4668;
                                      shift 19: 677 (inverted); 0 failures
   level_figures.py             PASS  slvt_share_pct 10.86, core_utilisation_pct 74.34
   xcheck.sh --design           PASS

Flat timing, power windows and the IR sum need a whole signoff run's
netlist and parasitics, and were not run on this database.

Partial signoff run
-------------------

``signoff run signoff/pme_mesh_progress.toml -j 8 --only
electrical,slack,frozen,equiv --out build/signoff/progress5-partial`` on
this run's final database, built on 935d8cc, 17 minutes:

.. code-block:: none

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
         slew/func/SS 0 pins over; worst place12143/A 0.3187 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
         setup func SS +0.471 ps, hold func FF +0.700 ps
   SIGNOFF PARTIAL pme_mesh_progress (not signed off): 4 passed

This is not a sign-off: lvs, drc, routing, goals and the rest were not
run on this database, nor were flat timing, power windows and the IR sum.
``place12143/A``, an existing placement buffer's input and not one of the
ECO's nets, reads 0.3187 ns against 0.3173 in run -4 and 0.3165 on
release 1.1's top: 1.3 ps under the limit, and no stage of the ECO repairs
a pin under the limit. Setup at SS is +0.5 ps, against +2.0 ps in run -4.

pme_mesh_progress-3: the ECO with balanced scan chains
======================================================

``make progress LEVEL=pme_mesh THREADS=8 -o build/pme_mesh/final.odb -o
build/pme_mesh/final.spef`` on the build of run release-3, as
pme_mesh_progress-2, with the balanced chain stitching of 5edb5d3. The logic
and clock stages were those of pme_mesh_progress-2 (their inputs had not
changed); placement and everything after ran again.

Stages
------

===============  ====================================================  ========
stage            what it did                                           time
===============  ====================================================  ========
place            as in -2 (3,094 fillers out, 766 back, 31 inputs      3 min
                 moved to a nearer buffered copy), 40 scan
                 insertions; new flops per chain: 15, 15 and 14 on
                 the ``clk`` chains (4,668, 4,669, 4,668 flops), 20 on
                 the ``apb_clk`` chain (677)
repair           hold -25.9 ps before (placed margin 20 ps), 161 hold  5 min
                 buffers; setup +0.2 ps, hold +0.4 ps on the
                 release's parasitics and placement estimates
route, first     1,228 nets rerouted; 5,294 and 896 markers after the  43 min
                 first two passes, then a stop on DRT-1231:
                 ``Pin atom_data\[233\]$_DFFE_PP_/SI does not have
                 access point``
===============  ====================================================  ========

The chain connections are longer than in -2, where each new flop joined its
nearest chain, so the placed hold repair started from -25.9 ps against
-18.0 ps and took 161 buffers against 181 (the margin of 20 ps the same).

``atom_data[233]`` stands at (152.2, 143.1) um; its SI net comes from
``atom_data[150]`` and was not touched by the ECO. As with the four cells
of pme_mesh_progress-1, the cell joined ``ECO_ROUTE_BLOCKED`` (commit
40bdf6f), so that all its nets are rerouted from the start, and the route
ran again from the same repaired database.

Second route
------------

On 40bdf6f, from the same repaired database, 1,233 nets rerouted (the five
blocked cells' nets with them). No DRT-1231; 51 minutes for six passes:

.. code-block:: none

   Number of violations = 5299, 900, 757, 71, 3, 0
   check_antennas: 0 net violations, 0 pin violations

The routed repair, on the ECO's own extraction, found setup -12.5 ps and
hold +0.7 ps, and swapped 184 existing cells to a faster threshold flavour
of the same footprint (no new cell), for setup +1.8 ps and hold +0.7 ps; the
final route had no net to route. The final database and GDS followed in 4
minutes.

.. image:: pme_mesh_progress-3.png
   :alt: routed pme_mesh_progress-3, the ECO's new cells marked in red at the spine centre and in the clock channel between u_engine2 and u_engine3

The new cells (red) stand mostly at the spine centre beside the command
crossing and APB registers; 79 stand in the south channel between
``u_engine2`` and ``u_engine3`` (for example ``progress_eco_g1`` to
``g16``, copied cone gates placed beside the fan-in they were copied from).

Figures
-------

========================================  =========================
figure                                    pme_mesh_progress-3
========================================  =========================
cells added                               790 (629 logic, 161 hold
                                          buffers)
gates removed                             210
threshold swaps of existing cells         184 (routed repair)
nets rerouted                             1,233 (1.2%)
ECO detailed route                        0 markers, no DRT-1231
setup at SS, hold at FF (flow's own       +1.8 ps, +0.7 ps
extraction, ``final.log``)
design area                               92,094 um2 (74%)
========================================  =========================

Own checks on the final database
--------------------------------

.. code-block:: none

   bump_sources.py --check      PASS  bump_sources: up to date
   frozen_except.py --check     PASS  210 removed gates listed
   scan_shift.py                PASS  shift 16 to 18: pattern out after 4668, 4669 (inverted), 4668;
                                      shift 19: 677 (inverted); 0 failures
   level_figures.py             PASS  slvt_share_pct 10.89, core_utilisation_pct 74.34
   xcheck.sh --design           PASS

Signoff run
-----------

(pending)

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
nets rerouted                             1,233 by the ECO's list;
                                          1,856 (1.8%) changed (signoff)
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

Flat timing and power (own checks on the signoff run's netlist and
parasitics, before the fill below):

.. code-block:: none

   make flat-timing TOP_SIGNOFF=pme_mesh_progress        FLAT TIMING PASS (327 s)
     func SS  setup +1.8 ps, hold +16.1 ps, skew 79.5 ps
     func FF  setup +222.8 ps, hold +0.7 ps, skew 69.7 ps
     shift    SS setup +279.3 ps, FF hold +0.7 ps
   make power-windows TOP_SIGNOFF=pme_mesh_progress      POWER WINDOWS PASS
     load 299.451 mW (cells, macros left out), idle 4.222 mW: 1.41% of load, limit 15%

Signoff run
-----------

``signoff run signoff/pme_mesh_progress.toml -j 8 --record --out
build/signoff/pme_mesh_progress`` on this run's final database before the
fill, built on a416e78:

.. code-block:: none

   PASS  lock, size, bench (16), structure (6), crossings (8), design (14),
         coverage (4), placement (4), frozen (7), equiv (6), gatesim (24),
         mutants (3), rtl (7), grid (7), power (4), parasitics (3),
         slack (36), corners (11)
   N/A   rebuilt (no [[rebuilt]] view), antenna (the kit has no antenna rules)
   FAIL  lvs          6 of 7: wells, 2 n-wells reach no tap (fill every row):
                      245.214,114.21 um, 238.572,112.1175 um
   FAIL  electrical   7 of 13: slew, 51 pins over 320 ps at SS (func and
                      shift), 22 at TT, 16 at FF
   FAIL  drc          3 of 5: FIN.W.2 (40) and WELL.W.1 (4), minimum width of
                      WELL, at (219.81, 124.78), (243.62, 113.20),
                      (245.24, 113.20) um and others; on 261 of 1,302 windows

   PASS  macros (11), ir (2), routing (6), clocks (16),
         constrained (19), exceptions (3), sdc (23), levels, goals (5)
   SIGNOFF FAIL pme_mesh_progress (not signed off): 27 passed; failed: drc, lvs,
         electrical; not applicable: antenna, rebuilt, faults, record

The run took 67 minutes. Its goal figures: ``cells_added`` 790,
``cells_moved`` 0, ``cells_removed`` 210, ``nets_rerouted`` 1,856 (the
nets whose wires changed, the 1,233 that the ECO rerouted and the
neighbours that the detailed route moved; goal 5,142). It recorded setup
+1.831 ps and hold +0.682 ps, 281.1 mW (``runs/signoff.csv``).
``make ir-sum TOP_SIGNOFF=pme_mesh_progress`` then read 1.747% on VDD and
1.804% on VSS against the 2.00% budget of the two levels (IR SUM PASS).

``slack`` passed at every mode and corner on the signoff's own extraction,
``frozen`` passed (placement and clock tree kept but for the listed
changes), and ``equiv`` proved every point against the patched synthesis.

Slew
----

The worst pins, at SS:

.. code-block:: none

   progress_eco_hold11024708/A                 0.644 ns
   status_data[16]$_DFFE_PP_/SE                0.613 ns  (and status_data[10] to [21]/SE)
   progress_eco_g468/A1                        0.584 ns
   status_data[11]$_DFFE_PP_/QN                0.581 ns
   u_command_crossing.atom_event_seen/QN       0.537 ns
   u_frame_transform.g_lane[0].u_lane.u_mult.sum_word[41]/QN  0.476 ns

Twelve new flops, ``status_data[10]`` to ``[21]``, joined the scan enable
net of their chain anchors, ``net2683``, a leaf of the enable tree that
serves lane 0's multiplier registers of the frame transform; its wire now
reaches the spine centre. Other misses are new flops' QN outputs (an
``SDFHx1`` driving its loads, the next flop's SI and hold buffers), new gates
on long wires and existing outputs that took a new load. The ECO has no
slew or capacitance repair: the placed repair times on the release's SPEF,
which keeps an existing net's old parasitics, and the routed repair only
swaps threshold flavours and adds hold buffers.

A first try of such a step (the resizer's ``repair_design`` on the ECO's
nets, existing cells held to their footprint) ran on this run's placed
database in a scratch folder and did not serve: before it the placement
estimate showed no violation, the resizer then found 3, resized 3 cells and
added 4 buffers, and after it 12 pins of ``net2683`` read 511 ps. It was not
committed. What the next run needs: the new flops' scan enables from the
enable tree's nearest leaf with room (or a new enable buffer for a group of
them), and a slew and capacitance repair by new buffers on the ECO's own
extraction, before the final route.


Fill
----

The LVS item failed on wells:

.. code-block:: none

   FAIL  lvs  6 of 7 items passed
         fail wells: 2 n-wells reach no tap (fill every row): 245.214,114.21 um, 238.572,112.1175 um

Both places are in the rows just above ``u_engine3``, where the logic stage
removed gates of the old read path (``_103540_``, ``_103544_``,
``_103605_``, ``_103523_`` and ``_103633_`` at y = 114.21 um, for example)
and left their sites empty. An empty site cuts the row's n-well, and the
stretch between two cuts held no tap. The placement's own fill covers only
the gaps beside new cells. A fill stage (``eco/fill.tcl``, commit 95d72fc)
now runs ``filler_placement`` on the routed ECO before the final database;
on this run it placed 773 fillers, and the final database, DEF, netlist and
GDS were written again from it (setup +1.8 ps, hold +0.7 ps, as before).

After the fill, ``signoff run --only lvs`` on the new final database
(``--out build/signoff/progress-lvs``) passed, 7 of 7 items in 660 s, wells
among them. ``signoff run --only drc`` on the same filled database (``--out
build/signoff/progress-drc``) passed, 3 of 3 items in 2,733 s, with no
well-width marker. The filled database has not had a whole signoff run, and
its slew misses stand (above).

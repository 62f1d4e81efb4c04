handoff-4: the hand-off views of release 1.2
============================================

``make handoff`` (4 threads, the Makefile's default) on commit e2836ba, on
the build of run release-4 with both levels' signoff folders, in one run of
51 minutes. It ended without an error. The commits after 97a0fe3 change no
input of a layout stage.

.. code-block:: none

   grid_engine: signoff run build/signoff/grid_engine on this database and GDS, verdict PASS
   pme_mesh: signoff run build/signoff/pme_mesh on this database and GDS, verdict PASS
   grid_engine: abstract and timing models are the ones pme_mesh was built and signed off with
   HANDOFF CHECK PASS
   grid_engine: mode func read back at TT, worst setup slack 129.5 ps, hold 16.6 ps
   grid_engine: mode shift read back at TT, worst setup slack 6876.0 ps, hold 55.7 ps
   pme_mesh: mode func read back at TT, worst setup slack 129.8 ps, hold 15.6 ps
   pme_mesh: mode shift read back at TT, worst setup slack 463.8 ps, hold 23.1 ps

Each level's folder holds the GDS, the routed database, the LEF, the late,
early and single Liberty models at SS, TT and FF, SPEF for each corner, an
SDC for each mode, the netlist with and without supply pins, and a manifest
of hashes.

Models
------

The partition's views were held as the top was built with them (``make
-o``) and copied. The top's own models were written by ``make abstract
LEVEL=pme_mesh`` inside the hand-off, one session a corner and a second
session for the inputs whose figures missed the worst path (9, 12 and 11
inputs at SS, TT and FF). The clock-tree arcs behind the engines' clock
pins are the session's figures with the engines' trees added, which
replace what ``write_timing_model`` wrote:

.. code-block:: none

   SS: min_clock_tree_path clk rise: 469.846 ps in the model, 469.846 ps with the blocks' trees
   SS: max_clock_tree_path clk rise: 255.261 ps in the model, 560.551 ps with the blocks' trees
   SS: 1968 tables over 5 data transitions, nominal checks within 0.001 ps of the session
   TT: max_clock_tree_path clk rise: 201.273 ps in the model, 433.757 ps with the blocks' trees
   TT: 1968 tables over 5 data transitions, nominal checks within 0.297 ps of the session
   FF: max_clock_tree_path clk rise: 169.721 ps in the model, 361.813 ps with the blocks' trees
   FF: 1968 tables over 5 data transitions, nominal checks within 0.234 ps of the session

At SS the top's nominal ``clk`` insertion runs from 469.8 to 560.6 ps
(release 1.1: 470.5 to 564.0).

Off-list instances
------------------

.. code-block:: none

   level         stage      file                                instances  off list
   grid_engine   synth      build/grid_engine/synth.v               53437         0
   grid_engine   placed     build/grid_engine/placed.v              56288         0
   grid_engine   cts        build/grid_engine/cts.v                 60334         0
   grid_engine   final      build/grid_engine/final.v              344048         0
   grid_engine   final_gds  build/grid_engine/final.gds            344044         0
   pme_mesh      synth      build/pme_mesh/synth.v                  92397         0
   pme_mesh      placed     build/pme_mesh/placed.v                100174         0
   pme_mesh      cts        build/pme_mesh/cts.v                   108071         0
   pme_mesh      final      build/pme_mesh/final.v                1151069         0
   pme_mesh      final_gds  build/pme_mesh/final.gds              2527239         0
   OFF-LIST PASS

Power
-----

At TT in func mode, on the netlists and TT parasitics of the two signoff
runs, with the workload run's activity (99.9% of the registers annotated),
in mW (``build/handoff/power.txt``):

.. code-block:: none

   window    level                             internal switching   leakage     cells   Liberty    stated     total
   full load top, own cells                      48.543    29.782     0.196    78.521     5.968    12.000    96.489
   full load 4 engines                          137.709    82.087     0.319   220.114    93.460    48.000   361.575
   full load block, top and 4 engines           186.252   111.869     0.515   298.635    99.429    60.000   458.064
   idle      top, own cells                       2.569     0.910     0.254     3.733     0.258    12.000    15.991
   idle      4 engines                            0.004     0.002     0.432     0.438     2.062    48.000    50.501
   idle      block, top and 4 engines             2.573     0.912     0.686     4.171     2.320    60.000    66.491

Idle standard-cell power of the whole block is 1.40% of full load (limit
15%; 1.37% in release 1.1), as ``make power-windows`` in release-4 gave.

handoff-3: the hand-off views of release 1.1
============================================

``make handoff THREADS=4`` on commit 594abfb, on the build of run
release-3 with both levels' signoff folders, in one run of 35 minutes. It
ended without an error. The commits between 8749765 (release-3) and 594abfb
change no input of a layout stage, and the top's stage hashes were checked
equal before the top's models were written.

.. code-block:: none

   grid_engine: signoff run build/signoff/grid_engine on this database and GDS, verdict PASS
   pme_mesh: signoff run build/signoff/pme_mesh on this database and GDS, verdict PASS
   grid_engine: abstract and timing models are the ones pme_mesh was built and signed off with
   HANDOFF CHECK PASS
   grid_engine: mode func read back at TT, worst setup slack 129.5 ps, hold 16.6 ps
   grid_engine: mode shift read back at TT, worst setup slack 6876.0 ps, hold 55.7 ps
   pme_mesh: mode func read back at TT, worst setup slack 157.2 ps, hold 8.2 ps
   pme_mesh: mode shift read back at TT, worst setup slack 443.5 ps, hold 16.6 ps

Each level's folder holds the GDS, the routed database, the LEF, the late,
early and single Liberty models at SS, TT and FF, SPEF for each corner, an
SDC for each mode, the netlist with and without supply pins, and a manifest
of hashes.

Models
------

The partition's views were held as the top was built with them (``make
-o``) and copied. The top's own models were written by ``make abstract
LEVEL=pme_mesh`` inside the hand-off, one session a corner and a second
session for the inputs whose figures missed the worst path (10, 13 and 18
APB inputs at SS, TT and FF). They had been written once before on the same
database, at 17:51, from commit be5e22b; the hand-off found their input
hash changed, for a cause not found, and wrote them again, with the same
self-check results:

.. code-block:: none

   SS: max_clock_tree_path clk rise: 564.026 ps in the model, 564.026 ps with the blocks' trees
   SS: 1968 tables over 5 data transitions, nominal checks within 0.000 ps of the session
   TT: max_clock_tree_path clk rise: 441.119 ps in the model, 441.119 ps with the blocks' trees
   TT: 1968 tables over 5 data transitions, nominal checks within 0.144 ps of the session
   FF: max_clock_tree_path clk rise: 368.295 ps in the model, 368.295 ps with the blocks' trees
   FF: 1968 tables over 5 data transitions, nominal checks within 0.000 ps of the session

At SS the top's nominal ``clk`` insertion runs from 470.5 to 564.0 ps,
the earliest being the engines' registers and the latest a top register.

Off-list instances
------------------

.. code-block:: none

   level         stage      file                                instances  off list
   grid_engine   synth      build/grid_engine/synth.v               53437         0
   grid_engine   placed     build/grid_engine/placed.v              56288         0
   grid_engine   cts        build/grid_engine/cts.v                 60334         0
   grid_engine   final      build/grid_engine/final.v              344048         0
   grid_engine   final_gds  build/grid_engine/final.gds            344044         0
   pme_mesh      synth      build/pme_mesh/synth.v                  91451         0
   pme_mesh      placed     build/pme_mesh/placed.v                 99238         0
   pme_mesh      cts        build/pme_mesh/cts.v                   107868         0
   pme_mesh      final      build/pme_mesh/final.v                1151241         0
   pme_mesh      final_gds  build/pme_mesh/final.gds              2527411         0
   OFF-LIST PASS

Power
-----

At TT in func mode, on the netlists and TT parasitics of the two signoff
runs, with the workload run's activity (99.9% of the registers annotated),
in mW (``build/handoff/power.txt``):

.. code-block:: none

   window    level                             internal switching   leakage     cells   Liberty    stated     total
   full load top, own cells                      48.724    30.118     0.192    79.034     5.968    12.000    97.003
   full load 4 engines                          137.710    82.081     0.319   220.110    93.460    48.000   361.570
   full load block, top and 4 engines           186.434   112.200     0.510   299.144    99.429    60.000   458.573
   idle      top, own cells                       2.538     0.881     0.253     3.672     0.258    12.000    15.929
   idle      4 engines                            0.004     0.002     0.432     0.438     2.062    48.000    50.501
   idle      block, top and 4 engines             2.542     0.883     0.685     4.110     2.320    60.000    66.430

Idle standard-cell power of the whole block is 1.37% of full load (limit
15%; 1.06% in release 1.0), as ``make power-windows`` in release-3 gave.

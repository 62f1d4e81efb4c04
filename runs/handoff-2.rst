handoff-2: the hand-off views of the signed-off levels
======================================================

``make handoff THREADS=4`` on commit 55f62be, on the build of runs release-1
and pme_mesh-signoff-2 with both levels' signoff folders, in one run of 30
minutes. It ended without an error.

.. code-block:: none

   grid_engine: signoff run build/signoff/grid_engine on this database and GDS, verdict PASS
   pme_mesh: signoff run build/signoff/pme_mesh on this database and GDS, verdict PASS
   grid_engine: abstract and timing models are the ones pme_mesh was built and signed off with
   HANDOFF CHECK PASS
   grid_engine: mode func read back at TT, worst setup slack 144.4 ps, hold 4.9 ps
   grid_engine: mode shift read back at TT, worst setup slack 6875.2 ps, hold 55.7 ps
   pme_mesh: mode func read back at TT, worst setup slack 123.6 ps, hold 8.4 ps
   pme_mesh: mode shift read back at TT, worst setup slack 486.1 ps, hold 14.5 ps

Each level's folder holds the GDS, the routed database, the LEF, Liberty at
SS, TT and FF, SPEF for each corner, an SDC for each mode, the netlist with
and without supply pins, and a manifest of hashes. Both levels' views are
now those of signed-off runs.

Off-list instances
------------------

.. code-block:: none

   level         stage      file                                instances  off list
   grid_engine   synth      build/grid_engine/synth.v               53437         0
   grid_engine   placed     build/grid_engine/placed.v              56288         0
   grid_engine   cts        build/grid_engine/cts.v                 60203         0
   grid_engine   final      build/grid_engine/final.v              344480         0
   grid_engine   final_gds  build/grid_engine/final.gds            344476         0
   pme_mesh      synth      build/pme_mesh/synth.v                  91451         0
   pme_mesh      placed     build/pme_mesh/placed.v                 99339         0
   pme_mesh      cts        build/pme_mesh/cts.v                   113329         0
   pme_mesh      final      build/pme_mesh/final.v                1142466         0
   pme_mesh      final_gds  build/pme_mesh/final.gds              2520364         0
   OFF-LIST PASS

Power
-----

At TT in func mode, on the netlists and TT parasitics of the two signoff
runs, with the activity of the workload run (99.9% of the registers
annotated) in its full-load window (3,192.5 to 9,710.5 ns) and its idle
window (39,634.4 to 41,614.1 ns). Figures in mW. Macro power is shown as the
macros' Liberty gives it and as the value that the signoff limits state for
each instance (6 mW for an SRAM, 3 mW for a register file), and the total
counts both, as signoff does.

=================  ==============  ==============  =====  =====
window, level      standard cells  macros          total  idle
                                   (Liberty +                 cells
                                   stated)                    share
=================  ==============  ==============  =====  =====
load, top          81.2            6.0 + 12.0      99.1   3.42%
load, each engine  53.8 to 55.0    23.4 + 12.0     89.2
                                                   to
                                                   90.4   0.19%
load, block        299.4           99.4 + 60.0     458.8  1.06%
idle, top          2.77            0.26 + 12.0     15.0
idle, each engine  0.10            0.52 + 12.0     12.6
idle, block        3.19            2.32 + 60.0     65.5
=================  ==============  ==============  =====  =====

Idle standard-cell power of the whole block is 1.06% of full load, against
the limit of 15%. The figures equal those of ``make power-windows`` on the
same runs (flat-timing-6).

pme_mesh_progress-1: the PROGRESS register as an ECO on release 1.1's routed top
================================================================================

``make progress LEVEL=pme_mesh THREADS=8`` on the build of run release-3
(release 1.1's top, held with ``-o build/pme_mesh/final.odb -o
build/pme_mesh/final.spef``; its final netlist and DEF match
``eco/release-1.1.sha256``). The stages up to the route ran on commit
8a1e2b7; the route was stopped once and started again on the route fix of
the next commits (below).

Patch
-----

The patched copy (``eco/rtl.patch``) synthesised with the release's script
in 2 minutes, 91,451 cells before and 92,278 after (827 more).
``eco/cones.py`` compared the two netlists on 12,288 random patterns:

.. code-block:: none

   cones: 14618 registers compared on 12288 patterns, 21 changed (20 by simulation,
          1 by a cone that meets a new register), 64 new
   cones: 570 gates copied; synthesis 91451 -> 92278 cells

The 21 changed registers are ``apb_prdata[9:0]``, ``apb_prdata[25:16]`` and
``apb_pslverr``, which are exactly the registers whose function the change
touches. ``apb_prdata[4]`` was found by the cone rule alone: its new term
needs address 0x00C, a read and bit 4 of the copy at once, and no pattern
met all three. The simulation is therefore no proof that a register is
unchanged, and the signoff equivalence below is. ``apb_prdata[15:10]`` and ``[31:26]`` read zero at 0x00C as before
and were left alone. A signoff run of ``equiv`` alone on the repaired,
unrouted database (``eco_repair.odb``) proved all 14,695 registers, 296
outputs, the clocks, resets and 2,142 macro inputs equal to the patched
synthesis in 63 s.

Stages
------

========  ==========================================================  =======
stage     what it did                                                 time
========  ==========================================================  =======
logic     570 gates and 64 registers added, 21 registers reconnected,  23 s
          210 gates removed
clock     64 flops on 16 existing leaves, at most six a leaf           12 s
place     3,107 fillers taken out under new cells, 781 put back in     3 min
          the gaps, 38 new inputs moved to a nearer buffered copy of
          their signal, 49 scan insertions
repair    70 hold buffers, no Vt swap; setup +0.2 ps, hold +0.4 ps     6 min
          on the release's parasitics and placement estimates
route     1,152 of 102,857 nets rerouted (1.1%)                        see below
========  ==========================================================  =======

Before the buffered-copy step, the copied cones hung 60 new loads on the
output of the core reset's last register, and setup at SS read -17.5 ps on
the reset's paths to ``result_data``. Taking the nearest buffer of the
reset's tree brought it back to the release's +0.2 ps.

Route
-----

The first route of the placed ECO stopped in its second optimisation pass
with DRT-1231 on three pins that the ECO did not touch:

.. code-block:: none

   [ERROR DRT-1231] Pin u_frame_transform.coefficient\[1834\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_sequencer.timer\[5\]$_SDFF_PP0_/D does not have access point
   [ERROR DRT-1231] Pin gin_data\[111\]$_DFFE_PP_/SI does not have access point

The retry then took only the first of them, so the route was stopped and
started again with the three cells' nets rerouted from the start
(``ECO_ROUTE_BLOCKED``). Its passes went 2,895 and 526 markers, and the
second pass stopped again with DRT-1231, on
``u_frame_transform.u_former.entry_sum[2]/SE``. The retry rerouted that
cell's nets and began a new route in the same session. It started far
worse than the first (29,101 markers after its first pass against 2,895),
fell to 464 by the fifth pass and stayed there to the 64th:

.. code-block:: none

   Number of violations = 29101, 3768, 2333, 509, 468, ... 467, ... 464
   eco: the route ended with 464 markers

=========================  =======
marker                     count
=========================  =======
metal spacing              245
short                      177
cut spacing (LEF58 table)  34
recheck                    7
cut short                  1
=========================  =======

About 150 of them are clock nets against the supply rails on M1 and M2,
on root and gate nets of local trees (``clknet_0_*``, ``stream_clk_e1``,
``transform_clk_e1_3``) that the ECO did not touch, and about 30 are
shorts at new cells. The stage wrote no database. Three of the four cells
with a blocked pin stand within about 4 um of a new cell; the fourth
(``gin_data[111]``) does not stand near one of the logic stage's cells.

What changed for the next run: a stop on DRT-1231 now ends the stage and
lists the cells (``eco_route_blocked.txt``) instead of routing again in the
same session, whose start from a damaged state is the likely cause of the
stall, and ``ECO_ROUTE_BLOCKED`` names all four cells. That run started at
01:30 on the same placed and repaired database; its result is not part of
this record.

Not run
-------

The repair and route on the ECO's own parasitics, the final database and
GDS, the ECO's whole signoff run, the own checks on its top and the
hand-off. The goals that need them are open.

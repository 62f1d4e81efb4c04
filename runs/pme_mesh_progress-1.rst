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

What changed for the next route: a stop on DRT-1231 now ends the stage and
lists the cells (``eco_route_blocked.txt``) instead of routing again in the
same session, whose start from a damaged state is the likely cause of the
stall, and ``ECO_ROUTE_BLOCKED`` names all four cells (commit e8b35f2).

Third route
-----------

On e8b35f2, from the same repaired database, 1,157 nets rerouted. It met
no DRT-1231 and took 62 minutes for 64 passes:

.. code-block:: none

   Number of violations = 2864, 521, 470, 67, 8, 8, 6, 6, 4, ... 4, 3, 3
   eco: the route ended with 3 markers (database kept as eco_route_markers.odb)

All three markers are on one net, ``_013915_``, the output of
``u_apb_regs.origin[73]``, which the ECO rerouted because a removed gate of
the old read path was one of its loads. Its new load is a copied read-path
gate (``progress_eco_g306``) that the placer put at (233.7, 112.1) um, just
above the top edge of ``u_engine3`` (110.97 um), while the flop stands at
(227.2, 98.8) um, left of the engine. The route takes the engine's corner on
M6, which the engine's abstract blocks on M1 to M6:

.. code-block:: none

   Short  net:_013915_ inst:u_engine3  (231.240, 96.768) - (231.467, 96.800) on M6
   Short  net:_013915_ net:VDD         (231.413, 103.488) - (233.771, 103.520) on M6
   Short  net:_013915_ inst:u_engine3  (231.413, 103.488) - (233.771, 103.520) on M6

The likely cause, not yet checked in the guides: the global route's cells at
the engine's corner keep part of their M6
capacity, so the guide crosses the corner and the detailed route cannot
leave it. The fix to try next is in the placement of the new cells (no new
cell in the gcells that an engine's edge cuts) or in the ECO's global route
(the engines' area blocked on M2 to M6 for the rerouted nets); neither has
run.

Timing of the third route
-------------------------

Extracted (``flow/extract.tcl``) and timed at SS and FF with the SDC read
again over the parasitics, the routed ECO read setup -45.6 ps and hold
-8.5 ps:

.. code-block:: none

   result_data[111]/D   -45.6   result_ready (in) -> input16493 -> hold18122 (BUFx2, 25.1 fF, 204 ps slew) -> ...
   u_command_crossing.result_event_seen/SI   -8.5 (hold, FF)

The result event's D cone took ``result_ready`` itself, since the RTL
toggled it on the port's handshake, and the placement moved that input to
the nearest buffered copy of the port, a hold buffer on the result path.
The plan keeps new loads off the unregistered ``result_ready``, so the RTL
patch now toggles the event from ``slot_release``, the register of the same
handshake (a cycle later, which the counts' 80 ns bound covers), and the
placement no longer takes hold buffers as copies of a signal. The patched
synthesis then has 92,544 cells, 565 gates are copied, and no copied gate
reads ``result_ready``. The bench, with its PROGRESS checks, design and
coverage pass on the new patch (``signoff run --only
design,bench,coverage``). The hold misses are the routed repair's work,
which did not run.

Not run
-------

The ECO on the changed patch, a clean route, the repair and route on the
ECO's own parasitics, the final
database and GDS, the ECO's whole signoff run, the own checks on its top
and the hand-off. The goals that need them are open.

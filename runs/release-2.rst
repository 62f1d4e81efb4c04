release-2: both levels from an empty build, signed off in one run
=================================================================

``make signoff`` from an empty ``build/`` on commit 18cc181, in a checkout
of its own, with the thread counts that ``scripts/signoff.sh`` pins. No
file changed while it ran. The commits after 18cc181 change only the
pending list (emptied), the documents and the run records, so they build
the same layouts.

.. code-block:: none

   PASS  grid_engine_gds (3170 s)
   PASS  grid_engine_views (118 s)
   PASS  pme_mesh_gds (10019 s)
   PASS  bump_points (2 s)
   PASS  grid_engine_signoff (2126 s)
   PASS  pme_mesh_signoff (4540 s)
   PASS  scan_shift_grid_engine (27 s)
   PASS  scan_shift_pme_mesh (109 s)
   PASS  figures_grid_engine (4 s)
   PASS  figures_pme_mesh (12 s)
   PASS  flat_timing (356 s)
   PASS  power_windows (592 s)
   PASS  ir_sum (0 s)
   PASS  xcheck (52 s)
   signoff: 14 passed, 0 failed

Both levels rebuilt exactly. The partition's final netlist and DEF equal
those of grid_engine-signoff-6 and release-1. The routed top's SPEF equals
that of release-1 apart from its date line, and the Vt swap repeated
release-1's swaps and the crossing round of pme_mesh-signoff-2, 160 cells
in all. The final top netlist and DEF equal those that pme_mesh-signoff-2
signed off.

.. code-block:: none

   vt_swap: before, setup -9.1 ps, hold 5.3 ps
   vt_swap: setup round 1, 147 cells, setup 4.4 ps, hold 5.3 ps
   vt_swap: crossings of 4 blocks, worst setup 19.7 ps, margin 25 ps
   vt_swap: crossing round 1, 12 cells, crossing setup 25.2 ps, setup 4.4 ps, hold 5.3 ps
   vt_swap: 160 cells swapped, 0 undone for hold, setup 4.4 ps, hold 5.3 ps

The two signoff runs, in full:

.. code-block:: none

   SIGNOFF PASS grid_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.00793 hold_slack_ns=0.000327 power_mw=58.661 die_area_um2=17992
   SIGNOFF PASS pme_mesh: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns=0.004387 hold_slack_ns=0.005263 power_mw=281.97 cell_area_um2=14672

Every figure equals pme_mesh-signoff-2, flat-timing-6 and
grid_engine-signoff-6. The signoff list read at 18cc181 still held the
flat-timing row, which signoff does not judge. The run took 5 hours 18
minutes. For part of that time the signoff run and the hand-off of
pme_mesh-signoff-2 ran beside it, as did a CI run. The hand-off views were not rebuilt on this build (handoff-2
built them from the same layouts).


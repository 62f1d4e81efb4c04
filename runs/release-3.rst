release-3: release 1.1 built from an empty build and signed off
================================================================

``make signoff`` from an empty ``build/`` on commit 8749765, in a checkout
of its own, with the thread counts that ``scripts/signoff.sh`` pins. No file
of that checkout changed while it ran, which took 4 hours 10 minutes
(release-2: 5 hours 18). The top's own models (pme_mesh-model-1), the
clock figures, edge-agreement-2 and the Vt swap without the margin ran
beside it, from a second checkout of later commits, after the top's
detailed route had ended or at one thread each during it. The partition's signoff run went
beside the top's placement and clock tree and ended before the top's
detailed route began (1afd929).

.. code-block:: none

   PASS  grid_engine_gds (2398 s)
   PASS  grid_engine_views (112 s)
   PASS  pme_mesh_cts (2070 s)
   PASS  grid_engine_signoff (1430 s)
   PASS  pme_mesh_gds (5495 s)
   PASS  bump_points (1 s)
   PASS  pme_mesh_signoff (3908 s)
   PASS  scan_shift_grid_engine (22 s)
   PASS  scan_shift_pme_mesh (96 s)
   PASS  figures_grid_engine (4 s)
   PASS  figures_pme_mesh (10 s)
   PASS  flat_timing (314 s)
   PASS  power_windows (502 s)
   PASS  ir_sum (0 s)
   PASS  xcheck (39 s)
   signoff: 15 passed, 0 failed

Partition
---------

``grid_engine`` rebuilt exactly: its final netlist and DEF are identical to
those of grid_engine-clock-2, and its signoff run gave the same figures:

.. code-block:: none

   SIGNOFF PASS grid_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.013502 hold_slack_ns=0.009895 power_mw=58.934 die_area_um2=17992

The checkout's folder had no lock beside it when the run began, so
``lock`` was not applicable. ``signoff run signoff/grid_engine.toml --only
lock`` on the same checkout, with the lock in reach, passed it (2 of 2
items); the top's run below compared it too.

Top: clock tree and route
-------------------------

The flow's own timing after the tree and its repair read +0.4 ps of setup
and +6.0 ps of hold, and -0.7 ps and +15.0 ps at global route, with no
overflow (22.9% of the routing resources used). The detailed route went
from 27,798 markers through 3,186, 1,881 and 28 to 0 in 74 minutes, with
32.5 GB at its peak. The Vt swap:

.. code-block:: none

   vt_swap: before, setup -25.7 ps, hold 0.4 ps
   vt_swap: setup round 1, 97 cells, setup 0.2 ps, hold 0.4 ps
   vt_swap: crossings of 4 blocks, worst setup 7.4 ps, margin 25 ps
   vt_swap: crossing round 1, 34 cells, crossing setup 37.7 ps, setup 0.2 ps, hold 0.4 ps
   vt_swap: 133 cells swapped, 0 undone for hold, setup 0.2 ps, hold 0.4 ps

133 cells went to SLVT, against 160 in release-2. The same stage without
the crossing margin, run in a scratch folder on the same routed database,
swapped 99 (the 97 of the setup round and two slew drivers). The final top
has 100,446 logic cells, 10.7% of them SLVT, on 92,025 um2 (74% of the
core).

Top: clock figures
------------------

``scripts/clock_figures.tcl`` on the final database with the flow's
extraction (late engine models, ``FIGURE_PATHS`` 100,000):

.. code-block:: none

   SS: engines' pins 263.8 to 269.1 ps, transition 12.1 to 13.3 ps
   SS: top registers 517.5 to 594.2 ps, with the engines 517.5 to 594.2 ps (core skew 76.7)
   SS: worst uncommon clock path 371.8 ps, worst derate loss 34.5 ps
   FF: engines' pins 173.1 to 177.4 ps, transition 7.9 to 8.8 ps
   FF: top registers 319.4 to 371.2 ps, with the engines 319.4 to 371.2 ps (core skew 51.8)
   FF: worst uncommon clock path 225.1 ps, worst derate loss 21.5 ps

Through the late models the core skew grew from 69.4 ps at global route
(pme_mesh-clock-2) to 76.7 ps at SS on the routed top (80.1 ps in flat
timing, below), over the goal of 70 ps and within the limit of 100 ps. The earliest registers hang on ``u_grid_gate.u_icg_e3_1`` (517.5 ps)
and the latest on ``u_grid_gate.u_icg`` (594.2 ps), a tree of 524
registers whose arrivals spread over 63.5 ps. The engines' registers lie
inside that window (534.9 to 574.4 ps). The uncommon clock path is that of
pme_mesh-clock-2: every worst pair between local trees diverges at
``clkspine_split``.

With 2,000 paths a group (the default) the script found no register path
between two local trees among the worst 4,317 path ends, and printed an
uncommon path of 0.0 ps. It now fails on that (4a2f013), and did so on
the same database.

Top: signoff
------------

.. code-block:: none

   SIGNOFF PASS pme_mesh: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   worst slack (ps)   setup     hold
   func SS            +0.2      +15.8
   func TT            +155.9    +8.2
   func FF            +218.7    +0.4
   shift SS           +282.2    +15.8
   shift TT           +444.5    +8.2
   shift FF           +539.1    +0.4

   clock skew 70.5 ps, port skew 28.1 ps, clock slew 37.1 ps at worst,
   IR drop 1.35%, power 281.05 mW, cell area 14,237 um2

Setup and hold pass with little to spare: +0.2 ps at SS and +0.4 ps at FF.
The flow's own timing after the Vt swap read +0.2 and +0.4 ps as well.

Own checks
----------

Flat timing across both levels (``make flat-timing``) passed in both modes
at SS and FF:

.. code-block:: none

   func SS: setup +0.2 ps, hold +15.8 ps, crossings +35.9 / +31.4 ps
   func FF: setup +219.1 ps, hold +0.4 ps, crossings +356.5 / +13.5 ps
   clk latency at SS  517.5 to 597.6 ps, core skew 80.1 ps (94.0 in flat-timing-6)
   clk latency at FF  319.4 to 389.5 ps, core skew 70.1 ps (78.2)

Flat timing puts the engines' registers up to 597.6 ps at SS, 3.4 ps later
than the top's own figures through the late model (594.2 ps), so the core
skew across the hierarchy is 80.1 ps, over the goal of 70 ps and within
the limit of 100 ps. The SLVT shares are 10.7% at the top and 6.3% in the
partition (limit 35%), and the partition's utilisation 52.5%.

The later scripts (commits after 8749765) rewrote the partition's views on
this build once, through ``make clock-picture``, whose rule remakes the
block views. They came out byte for byte the same: every one still matches
the hash that the top's tree stage recorded, and ``make handoff`` checked
them against the top's signoff run (handoff-3). ``make clock-picture`` does
not hold the block views as ``make handoff`` does; that is left as it is.

release-3: release 1.1 built from an empty build and signed off
================================================================

``make signoff`` from an empty ``build/`` on commit 8749765, in a checkout
of its own, with the thread counts that ``scripts/signoff.sh`` pins. No file
of that checkout changed while it ran. The partition's signoff run went
beside the top's placement and clock tree and ended before the top's
detailed route began (1afd929).

.. code-block:: none

@STEPS@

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

Core skew grew from 69.4 ps at global route (pme_mesh-clock-2) to 76.7 ps
at SS on the routed top, over the goal of 70 ps and within the limit of
100 ps. The earliest registers hang on ``u_grid_gate.u_icg_e3_1`` (517.5 ps)
and the latest on ``u_grid_gate.u_icg`` (594.2 ps), a tree of 524
registers whose arrivals spread over 63.5 ps. The engines' registers lie
inside that window (534.9 to 574.4 ps). The uncommon clock path is that of
pme_mesh-clock-2: every worst pair between local trees diverges at
``clkspine_split``.

With 2,000 paths a group (the default) the script found no register path
between two local trees among the worst 4,317 path ends, and printed an
uncommon path of 0.0 ps. It now fails on that (4a2f013), and did so on
the same database.

@TOP@

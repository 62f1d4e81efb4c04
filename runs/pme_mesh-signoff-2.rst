pme_mesh-signoff-2: the top signed off
======================================

``signoff run signoff/pme_mesh.toml -j 6 --record`` on commit 84e5d2f, on
the build of run release-1: the same routed top, with the Vt-swap stage and
the final stage redone by ``make gds LEVEL=pme_mesh`` for the crossing margin
of commit 18cc181. The pending list was empty. The partition is that of
release-1 (grid_engine-signoff-6, SIGNOFF PASS), unchanged.

Vt swap
-------

The swap's setup round is that of release-1. The new round keeps 25 ps of
setup on every path out of an engine, in the top's timing
(``VT_SWAP_CROSSING_MARGIN_PS``, design review S-6), and took 12 more cells:

.. code-block:: none

   vt_swap: before, setup -9.1 ps, hold 5.3 ps
   vt_swap: setup round 1, 147 cells, setup 4.4 ps, hold 5.3 ps
   vt_swap: crossings of 4 blocks, worst setup 19.7 ps, margin 25 ps
   vt_swap: crossing round 1, 12 cells, crossing setup 25.2 ps, setup 4.4 ps, hold 5.3 ps
   vt_swap: 1 slew drivers swapped
   vt_swap: 160 cells swapped, 0 undone for hold, setup 4.4 ps, hold 5.3 ps

Signoff
-------

.. code-block:: none

   PASS  size, design, structure, bench, equiv, coverage, placement, grid,
         gatesim, crossings, rtl, lvs, mutants, macros, electrical,
         parasitics, slack, corners, power, exceptions, constrained,
         clocks, sdc, drc, ir, routing, levels, goals
   SIGNOFF PASS pme_mesh: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   worst slack (ns)   setup        hold
   func SS            +0.004387    +0.015674
   func TT            +0.123434    +0.008427
   func FF            +0.177147    +0.005263
   shift SS           +0.325119    +0.015674
   shift TT           +0.484754    +0.008427
   shift FF           +0.576912    +0.005263

   port_skew/func/SS/clk: 0.026004 ns (at most 0.04715), 0 of 793 port registers over
   slew/func/TT: 51.893 ps (at most 60), 0 of 14618 pins over
   drop/VDD: 1.296 % (at most 1.5), 9.07 mV at u_engine2
   drop/VSS: 1.3404 % (at most 1.5), 9.38 mV at u_engine2
   power_mw=281.97 cell_area_um2=14672 die_area_um2=1.2543e+05 utilisation_pct=74.6

The run took 96 minutes with 6 jobs beside a layout run of 12 threads. No
pin is over its slew or capacitance limit at any corner in either mode. The
SRAMs and register files have typical views only, so every slack through
them is an estimate (signoff's note).

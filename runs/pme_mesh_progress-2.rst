pme_mesh_progress-2: the PROGRESS register as an ECO, to a clean route and GDS
===============================================================================

``make progress LEVEL=pme_mesh THREADS=8 -o build/pme_mesh/final.odb -o
build/pme_mesh/final.spef`` on the build of run release-3 (release 1.1's
top, whose final netlist and DEF match ``eco/release-1.1.sha256``), with the
RTL patch of bcc309a (result event from ``slot_release``) and the route of
64b29d8. The route ran on 64b29d8; the stages after it ran on the next
commit, whose only change is the early exit of a route stage with no net to
route (below).

Cause of the third route's markers in pme_mesh_progress-1
----------------------------------------------------------

The guides of the net ``_013915_`` in the third route's database ran on M2
from the flop at (227.4, 99.8) um to x = 234.3 um and then up M3 to the new
load at (233.7, 112.1) um, straight through ``u_engine3``'s obstruction. A
global route of the same nets in a scratch session read ``GRT-0009
rerouting 0 nets``: the router's incremental mode, started on a routed
database whose nets to reroute still had their wires at the start, took none
of them, so the new pins were joined only by the detailed router's own guide
patches, which run straight. With the wires destroyed first and a plain
``global_route``, the router routes only the nets without wires, around the
others' wires and the blocks' obstructions, and leaves the others' guides as
they were: in the scratch session it routed 1,138 nets in 7 s with no
overflow, and every net with two or more pins kept a guide.

``guide_faults`` (``eco/common.tcl``) now stops the route stage before the
detailed route if a net to reroute has no guide, or a guide on M1 to M6
covers 0.5 by 0.5 um or more of a block's obstruction. On the third route's
database of pme_mesh_progress-1 it reported the two guides of ``_013915_``
(M2 and M3, inside ``u_engine3``).

Stages
------

===============  ====================================================  ========
stage            what it did                                           time
===============  ====================================================  ========
logic            565 gates and 64 registers added, 21 registers        23 s
                 reconnected, 210 gates removed
clock            64 flops on existing clock leaves                     12 s
place            3,094 fillers taken out under new cells, 766 put      3 min
                 back in the gaps, 31 new inputs moved to a nearer
                 buffered copy of their signal, 52 scan insertions
repair           hold -18.0 ps before (to the placed margin of 20      7 min
                 ps); 181 hold buffers in rounds of 148, 32 and 1,
                 each placed and timed again; setup +0.2 ps, hold
                 +0.4 ps on the release's parasitics and placement
                 estimates
route            1,262 of 102,963 nets rerouted (1.2%); global route   56 min
                 7 s, no overflow, no guide fault; detailed route 51
                 min, 8 passes, 0 markers, no DRT-1231; 0 antenna
                 violations (``check_antennas``)
repair (routed)  on the ECO's own extraction, setup -12.5 ps and hold  3 min
                 +0.7 ps before; 151 threshold swaps (no new cell),
                 setup +2.6 ps, hold +0.7 ps after
route (final)    no net to route                                       1 min
final, GDS       setup +2.6 ps at SS, hold +0.7 ps at FF               4 min
===============  ====================================================  ========

Detailed route markers by pass:

.. code-block:: none

   Number of violations = 5152, 926, 794, 59, 2, 1, 1, 0

The placed hold margin was 10 ps in pme_mesh_progress-1, where the routed
ECO read -8.5 ps on new scan inputs; it is 20 ps here, and the routed
repair found no hold endpoint under its 5 ps margin. The setup miss before
the routed repair was on release paths of the frame transform
(``sums_data``, ``coefficient``), which stood at +0.2 ps in the release and
moved with the extraction of the rerouted database; the 151 swaps are to
faster threshold flavours of the same footprint.

The first try of the final route ran a whole detailed route with no net to
route, because 64b29d8 had lost the stage's early exit; it was stopped after
five minutes and the exit restored. The routed database was held with
``-o build/pme_mesh_progress/eco_route.odb`` for that rerun, since the route
script's change touches only the case of no net.

Figures
-------

========================================  =========================
figure                                    pme_mesh_progress-2
========================================  =========================
cells added                               810 (629 logic, 181 hold
                                          buffers)
gates removed                             210
threshold swaps of existing cells         151 (routed repair)
nets rerouted                             1,262 (1.2%)
ECO detailed route                        0 markers, no DRT-1231
setup at SS, hold at FF (flow's own       +2.6 ps, +0.7 ps
extraction, ``final.log``)
SLVT share, utilisation                   10.85%, 74.34%
                                          (``level_figures.py``)
========================================  =========================

Own checks on the final database
--------------------------------

.. code-block:: none

   bump_sources.py --check      PASS  bump_sources: up to date
   frozen_except.py --check     PASS  210 removed gates listed
   scan_shift.py                FAIL  chains of pme_mesh on clk unbalanced: [4653, 4656, 4696]
   level_figures.py             PASS  slvt_share_pct 10.85, core_utilisation_pct 74.34
   xcheck.sh --design           PASS  scenario 1 and 2 done, 0 problems

The shift itself passed through every chain (each pattern came out after
the chain's length, with the expected inversion); the failure is the
project's rule that a clock's chains end within one flop of each other
(``doc/floorplan.rst``). The placement had put each new flop into the
nearest chain of its clock, and 44 of the 49 new ``clk`` flops stand at the
spine centre beside the third chain. The release's ``clk`` chains were 4653,
4654 and 4654 flops long.

Fix (commit 5edb5d3): the placement traces the top's chains from their
``scan_in`` ports, gives each chain of a clock a quota of that clock's new
flops so that the chains end within one flop of each other, and lets the
flops with the largest regret between nearest and second nearest chain
choose first. On this run's clock-stage database, in a scratch folder, the
placement gave 15, 15 and 14 new flops to the three ``clk`` chains (4668,
4669, 4668) and 20 to the ``apb_clk`` chain, and ``scan_shift.py`` passed
on the netlist written from it. That fix is run pme_mesh_progress-3.

Signoff run (stopped)
---------------------

``signoff run signoff/pme_mesh_progress.toml -j 8 --record --out
build/signoff/pme_mesh_progress`` on this run's final database passed every
item that finished before it was stopped at 19 minutes, to free memory for
the route of pme_mesh_progress-3:

.. code-block:: none

   PASS  lock, size, bench (16), structure, design (14), coverage, frozen (7),
         equiv (6), rtl, placement, gatesim (24), power, mutants, crossings (8)
   N/A   rebuilt (no [[rebuilt]] view), antenna (the kit has no antenna rules)
   not finished: timing, routing, grid, ir, DRC, LVS

``frozen`` read: placement, 210 changes allowed by the except list; clock
tree, 64 changes allowed. Timing, routing, the grid, IR drop, DRC and LVS of
this database were not judged.

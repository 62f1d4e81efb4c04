release-4: release 1.2 built from an empty build and signed off
===============================================================

Release 1.2's layouts were built from an empty ``build/`` on a new machine,
with the thread counts that ``scripts/signoff.sh`` pins. The partition was
built first by ``make gds LEVEL=grid_engine THREADS=8`` and ``make abstract
LEVEL=grid_engine`` on commit e2febfa (67 minutes, beside the bench runs of
port-faults-1), and ``make signoff`` then ran whole on commit 97a0fe3, whose
layout inputs are those of e2febfa: it found the partition's stages up to
date and built the rest. No input of a layout stage changed while it ran.

Partition
---------

``grid_engine``'s RTL and scripts are those of release 1.1, and its signoff
run gave release-3's figures:

.. code-block:: none

   SIGNOFF PASS grid_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.013502 hold_slack_ns=0.009895 power_mw=58.875 die_area_um2=17992

The final partition has 58,274 logic cells, 6.3% of them SLVT, at 53%
utilisation. The flow's own final report reads -17.3 ps, on a path from
``scan_en``, which the flow's mode leaves free and both signed-off modes
hold constant.

Top: placement, clock tree and route
------------------------------------

The top's synthesis gave 92,397 cells (release-3: 91,445). The flow's own
timing, setup at SS and hold at FF, by stage:

==================  ==========  ==========  ============  ======
stage               setup (ps)  hold (ps)   logic cells   SLVT
==================  ==========  ==========  ============  ======
global placement    -175.3      -           91,479        11.5%
placement           +5.0        -           92,116        11.4%
clock tree          +0.5        +10.0       100,013       10.6%
global route        +10.3       -           100,975       10.7%
final (Vt swapped)  +1.8        +3.7        100,975       10.9%
==================  ==========  ==========  ============  ======

Global routing had no overflow (23.0% of the resources used). The detailed
route went from 18,078 markers through 2,547, 1,456 and 34 to 0 in 1 hour 48
minutes (release-3: 74 minutes), with 32.9 GB at its peak. The Vt swap:

.. code-block:: none

   vt_swap: before, setup -24.1 ps, hold 7.3 ps
   vt_swap: setup round 1, 140 cells, setup 1.8 ps, hold 7.3 ps
   vt_swap: crossings of 4 blocks, worst setup 19.9 ps, margin 25 ps
   vt_swap: crossing round 1, 11 cells, crossing setup 35.1 ps, setup 1.8 ps, hold 7.3 ps
   vt_swap: 2 slew drivers swapped
   vt_swap: 153 cells swapped, 0 undone for hold, setup 1.8 ps, hold 7.3 ps

The final top has 100,975 logic cells, 10.9% of them SLVT, on 92,045 um2
(74% of the core), against release-3's 100,446 and 10.7% on 92,025 um2.
Placement with its timing repair took longer than in release-3 (the
``pme_mesh_cts`` step 58 minutes against 35), most of it in the placer's two
timing-driven rounds, which ran beside the partition's signoff run. The
layout picture is ``pme_mesh-release-4.png``.

Project checks
--------------

The project's own checks of ``scripts/signoff.sh`` were also run by hand,
with the same make targets, beside the top's signoff run once its
extraction was written, so that their results were in before the script
reached them:

.. code-block:: none

   PASS  scan_shift_grid_engine (37 s)
   PASS  scan_shift_pme_mesh (161 s)
   PASS  figures_grid_engine (7 s)
   PASS  figures_pme_mesh (18 s)
   PASS  xcheck (80 s)
   PASS  flat_timing (536 s)
   PASS  power_windows (864 s)

Scan shift passed through all 20 chains of both final netlists (the top's
own chains 4,669, 4,670, 4,670 and 677 flops). SLVT shares are 6.28% and
10.85% (``level_figures.py``). Flat timing across the four engine copies:

==========================  ===========  ===========
figure                      release-3    release-4
==========================  ===========  ===========
func SS setup               -            +1.8 ps
func SS hold                -            +26.3 ps
func FF hold                -            +7.3 ps
core skew, SS / FF          80.1 / 70.1  68.1 / 56.6
==========================  ===========  ===========

Core skew at SS is under release 1.1's goal of 70 ps, which release-3
missed at 80.1 ps. No clock script changed, so the cause is in this
layout's placement and tree, and it was not looked into. In the workload's
windows the standard cells draw 298.6 mW at full load and 4.17 mW idle,
1.40% (limit 15%), with 99.9% of the registers matched to the RTL's
activity.

Top: signoff
------------

``make signoff`` went on to ``signoff run signoff/pme_mesh.toml -j 8
--record`` on the final top. These checks had passed, none had failed, and
the timing audit and the clocks, routing and constraint checks were still
running when the session's end stopped it:

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  bench        16 of 16 items passed, 127 s
   PASS  structure    6 of 6 items passed, 136 s
   PASS  coverage     4 of 4 items passed, 214 s
   PASS  placement    4 of 4 items passed, 258 s
   PASS  crossings    8 of 8 items passed, 826 s
   PASS  equiv        6 of 6 items passed, 902 s
   PASS  grid         7 of 7 items passed, 1103 s
   PASS  gatesim      24 of 24 items passed, 1177 s
   PASS  rtl          7 of 7 items passed, 1414 s
   PASS  mutants      3 of 3 items passed, 1614 s
   PASS  lvs          7 of 7 items passed, 1831 s
   PASS  power        4 of 4 items passed, 2886 s
   PASS  macros       11 of 11 items passed, 3713 s
   PASS  parasitics   3 of 3 items passed, 3994 s
   PASS  electrical   13 of 13 items passed, 3994 s
   PASS  slack        36 of 36 items passed, 3999 s
   PASS  corners      11 of 11 items passed, 4000 s
   PASS  drc          3 of 3 items passed, 4113 s
   PASS  ir           2 of 2 items passed, 4758 s

The build survived the stop. The same command was run again on it, whole
and alone, with nothing else on the machine but the project checks below,
and took 116 minutes. No input of the top's layout or signoff
configuration had changed (the commits after 97a0fe3 change documents and
records only):

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  bench        16 of 16 items passed, 135 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  structure    6 of 6 items passed, 141 s
   PASS  coverage     4 of 4 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 484 s
   PASS  placement    4 of 4 items passed, 582 s
   PASS  rtl          7 of 7 items passed, 927 s
   PASS  gatesim      24 of 24 items passed, 1064 s
   PASS  mutants      3 of 3 items passed, 1216 s
   PASS  crossings    8 of 8 items passed, 1217 s
   PASS  power        4 of 4 items passed, 1732 s
   PASS  grid         7 of 7 items passed, 1901 s
   PASS  lvs          7 of 7 items passed, 3934 s
   PASS  parasitics   3 of 3 items passed, 4182 s
   PASS  electrical   13 of 13 items passed, 4182 s
   PASS  slack        36 of 36 items passed, 4187 s
   PASS  corners      11 of 11 items passed, 4188 s
   PASS  macros       11 of 11 items passed, 4228 s
   PASS  ir           2 of 2 items passed, 4524 s
   PASS  exceptions   3 of 3 items passed, 6196 s
   PASS  clocks       16 of 16 items passed, 6196 s
   PASS  constrained  19 of 19 items passed, 6197 s
   PASS  sdc          23 of 23 items passed, 6198 s
   PASS  drc          3 of 3 items passed, 6284 s
   PASS  routing      6 of 6 items passed, 6946 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS pme_mesh: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns=0.00184 hold_slack_ns=0.007307 power_mw=280.77 synth_cells=92391

Setup is +1.8 ps at SS and hold +7.3 ps at FF, as in the flow's final
report and in flat timing. Port skew at SS is 31.6 ps (limit 47.2), clock
skew 63.2 ps, IR drop 1.34% of the supply, and signoff counts 100,996
placed cells. Mutants: 27 of 30 and 20 of 20 caught, with the three
survivors of port-faults-1 (README, Weaknesses). The DRC deck ran on 261 of
the die's 1,302 windows, as signoff draws them.

The project checks of ``scripts/signoff.sh``, by their make targets beside
and after this run (``build/`` logs, not committed):

.. code-block:: none

   PASS  scan_shift_grid_engine (39 s)
   PASS  scan_shift_pme_mesh (178 s)
   PASS  figures_grid_engine (8 s)
   PASS  figures_pme_mesh (20 s)
   PASS  xcheck (88 s)
   PASS  flat_timing (483 s)
   PASS  power_windows (885 s)
   PASS  ir_sum

Flat timing and power gave the figures above (setup +1.8 ps, hold +7.3 ps
at FF, core skew 68.1 ps at SS and 56.6 ps at FF; 1.40% idle). The IR-drop
sum of the two levels:

.. code-block:: none

   rail    grid_engine %  pme_mesh %   sum %  limit %
   VDD             0.445       1.300   1.745     2.00 ok
   VSS             0.457       1.345   1.802     2.00 ok
   IR SUM PASS

Not done: the script's own pass of the project checks (the checks ran by
their make targets, one by one).

The hand-off of both levels from this build is run handoff-4.

Top: clock figures and edge agreement
-------------------------------------

After the hand-off, on the same build: ``scripts/clock_figures.tcl`` on the
final top with the flow's extraction (late engine models,
``FIGURE_ENGINE_DERATE`` 1.0, ``FIGURE_PATHS`` 100,000, one session a
corner), and ``make edge-agreement`` on both signoff runs' netlists and
SPEF:

.. code-block:: none

   SS: engine pins 263.4 to 273.4 ps, transition 11.7 to 13.3 ps, registers 534.5 to 578.7 ps
   SS: top registers 516.6 to 584.6 ps (skew 68.1), with the engines 516.6 to 584.6 ps (core skew 68.1)
   SS: worst uncommon clock path 372.8 ps, worst derate loss 34.1 ps
   FF: engine pins 172.8 to 181.0 ps, transition 7.6 to 8.7 ps, registers 335.8 to 373.1 ps
   FF: top registers 316.4 to 368.7 ps (skew 52.3), with the engines 316.4 to 373.1 ps (core skew 56.7)
   FF: worst uncommon clock path 226.9 ps, worst derate loss 20.8 ps

   setup at SS, engine output to top register: 80 crossings, top minus flat -0.6 to +2.9 ps
   setup at SS, top register to engine input: 80 crossings, top minus flat +0.3 to +2.5 ps
   hold at FF, engine output to top register: 81 crossings, top minus flat -0.1 to +0.4 ps
   hold at FF, top register to engine input: 81 crossings, top minus flat -1.2 to +0.4 ps
   EDGE AGREEMENT PASS (limit 5.0 ps)

The engines' pins see the transitions their models were written at (13,
10 and 8.5 ps) within 1.3 ps. The earliest top registers hang on the
reduce gate's clone ``w4_3`` (516.6 ps at SS) and the latest on the grid
gate's clone ``e2`` (500 registers over 59.4 ps, up to 584.6 ps). The
uncommon clock path is release-3's within 2 ps, and every worst pair
between local trees still diverges at ``clkspine_split``.

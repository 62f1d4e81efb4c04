pme_mesh-signoff-1: the first whole signoff run of the top
==========================================================

``signoff run signoff/pme_mesh.toml -j 8`` on the databases of run
pme_mesh-route-2 (the routed top taken as final, before any ECO) and the
partition's views of run grid_engine-signoff-2. It took 62 minutes.

.. code-block:: none

   SIGNOFF FAIL pme_mesh (not signed off): 11 passed; failed: equiv, rtl,
   structure, placement, macros, grid, routing, antenna, power, goals; open:
   gatesim, size, ir, drc, lvs, slack, clocks, electrical, levels, record

The ten checks that failed passed every item of their own and failed only
on the pending rows written before the run, which are now removed.

===========================  ==================  ==========================
figure                       measured            limit
===========================  ==================  ==========================
setup WNS at SS              -25.1 ps            0
hold WNS at FF               +2.0 ps             0
port registers from mean     79.8 ps (SS)        47.2 ps
clock slew at TT             154 ps              60 ps
slew over limit              71 pins SS, 9 FF    0
static IR drop               9.17% VDD, 7.49%    1.5% (the top's share)
power on the workload        285.8 mW            -
DRC violations               0                   0
===========================  ==================  ==========================

Open items and their causes:

- **gatesim.** The synthesis netlist failed 12 tests from random start
  states at 1.4 ns, with a grid_out beat before the first reset had reached
  the core. The outputs hold their power-up state until the reset
  synchroniser and the stages behind it have seen reset. The testbench now
  ignores output beats until rst_n has been low for six clk edges, and the
  gatesim check then passes all 24 items (``--only gatesim``, same
  databases).
- **drc and lvs.** Both found the two engines flipped south (u_engine2,
  u_engine3) one block height below their place in the GDS. KLayout's DEF
  reader placed them as if the outline started at the origin. The stream
  script now moves every hardened block so that its outline starts at its
  DEF location; on these databases it moved those two and left the others.
  The deck found no rule violation beyond the 193,516 markers of the 17
  rules that stock blocks break too.
- **ir.** The drop is worst at the engines' centres. The engines draw
  240 mW of the 286 mW, and they reach the bumps only over the M7 straps and
  the 1.6 um M8 and M9 straps every 25 um. The biggest currents (14 mA) run
  in M9 right beside the feed points, each of which was one strap-wide
  square. The bump model is now a 16 um pad over the net's M9 straps, one a
  bump every 50 um as before.
- **clocks.** The port registers sit up to 79.8 ps from the mean at SS.
  The core reset synchroniser hangs on a trunk net of the tree, with 154 ps
  of slew. Both come from the tree's balance, which the clock-tree stage now
  takes in hand (flow/pme_mesh/clock_balance.tcl).
- **slack and electrical.** These are the routed database's figures; the
  top's ECO stage is now in the flow.

The check ``record`` waits for the top's row in runs/signoff.csv, and
``levels`` for a passing run of grid_engine.

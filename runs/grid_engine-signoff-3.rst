grid_engine-signoff-3: whole run on the rebuilt partition, routed database as final
===================================================================================

``signoff run signoff/grid_engine.toml -j 4 --record --out
build/signoff/grid_engine`` on the final database and GDS of run
grid_engine-route-2, which is the routed database without an ECO. The run
took 30 minutes and rewrote the partition's rows in ``runs/signoff.csv``.

.. code-block:: none

   SIGNOFF FAIL grid_engine (not signed off): 24 passed; failed: slack; open: ir, electrical;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Items that did not pass:

.. code-block:: none

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.001573 ns (at least 0), ctl_phase_q[0]$_SDFF_PP0_/QN to
                u_row.g_yz[1].u_mult.a[13]$_DFF_P_/D; 1 of 14147 endpoints miss
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 20 pins over; worst _55460_/A1 0.3544 ns (at most 0.32)
           fail slew/func/FF: 37 pins over; worst _55460_/A1 0.3635 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 0.66229 % (at most 0.5), 4.64 mV at clkbuf_macro_u_grid_g_bank_2_u_bank_u_macro
           fail drop/VSS: 0.63514 % (at most 0.5), 4.45 mV at clkbuf_macro_u_grid_g_bank_2_u_bank_u_macro

The setup miss and the slew misses are what the ECO stage repaired in
grid_engine-signoff-2 (+4.1 ps, 11 pins at FF by at most 4.2 ps). That ECO
does not route clean on this database (grid_engine-route-2), so it is not in
the final database. The IR drop is the figure of grid_engine-signoff-1 and
-2 to the digit; its worst point is a clock buffer beside register file 2
at the north edge. The top's grid had rails along each engine with no M2 to
M5 via over 174 um, which a 0.5 um halo cured; whether the partition's
register files, with their 1.08 um halo, leave such rails has not been
checked.

=======================  =================  =================
figure                   signoff-2          signoff-3
=======================  =================  =================
setup slack at SS        +4.1 ps            -1.6 ps
hold slack at FF         +15.0 ps           +8.9 ps
power on the workload    59.7 mW            59.7 mW
IR drop VDD / VSS        0.66% / 0.64%      0.66% / 0.64%
mutants, all / control   pass               27 / 30, 17 / 20 (pass)
DRC, LVS                 clean              clean
=======================  =================  =================

The mutation check passes at 90% of the full draw (27 of 30) and 85% of the
control draw (17 of 20, one more found equivalent by the tool). Six mutants
survive: 4, 6 and 27 of the full draw and 93, 105 and 110 of the control
draw. The bench drives the partition only through the top's ports, and the
testbench's README lists each of the six with the reason that no run at those
ports can tell it apart. For 4, 6, 27 and 93 a side-by-side simulation of the
plain and mutated partition (top-like stimulus, three seeds, every output in
every cycle; kept outside the project) showed no difference on any valid
beat; that simulation is evidence, not a proof. 105 and 110 were not
simulated so.

grid_engine-check-1: supply pins after global placement
=======================================================

The first CI check of grid_engine at global placement failed on its supply
check:

.. code-block:: none

   [WARNING PSM-0039] Unconnected instance packet\[1248\]$_DFFE_PP_/VDD at location (7.660um, 34.606um).
   [ERROR PSM-0069] Check connectivity failed on VDD.
   FAIL supply: 13306 supply pins on no net
   check global_place: 4 macros, 3 failures

The power grid stage runs ``global_connect`` once, before ``pdngen``.
Timing-driven global placement keeps the buffers and resized cells of its
virtual repair (``Total timing-driven delta area: 617.20 (+6.07%)``), and
those new instances had no supply. The fix is ``global_connect`` at the end of
global placement and of the placement stage. The connection rules live in the
database, so a later stage only has to apply them again.

The next check still failed ``check_power_grid``, now on cells that were
connected but not yet on their rows (``PSM-0039 Unconnected instance
place9037/VDD``). Before detailed placement the check therefore traces the
grid and the fixed instances only (``-floorplanning``), and the count of
supply pins on no net covers the cells. The placed database gets the full
trace.

=============================  ======  ======  =====
check (global_place.odb)       run 1   run 2   run 3
=============================  ======  ======  =====
supply pins on no net          13,306  0       0
check_power_grid VDD and VSS   failed  failed  passed
SDC lines that match nothing   0       0       0
check_setup lines              0       0       0
=============================  ======  ======  =====

The placed database (run grid_engine-place-1) passes the full trace.

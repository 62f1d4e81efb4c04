grid_engine-check-1: supply pins after global placement
=======================================================

The first CI check of grid_engine at global placement failed on its supply
check:

.. code-block:: none

   [WARNING PSM-0039] Unconnected instance packet\[1248\]$_DFFE_PP_/VDD at location (7.660um, 34.606um).
   [ERROR PSM-0069] Check connectivity failed on VDD.
   FAIL supply: 13306 supply pins on no net
   check global_place: 4 macros, 3 failures

The power grid stage runs ``global_connect`` once, before ``pdngen``. Timing-
driven global placement keeps the buffers and resized cells of its virtual
repair (``Total timing-driven delta area: 617.20 (+6.07%)``), and the scan
swap had replaced every flop before that, so the new instances had no supply.
The swap was not the cause, since it runs before the power grid stage.

Fix: ``global_connect`` at the end of global placement and of the placement
stage. The connection rules live in the database, so a later stage only has
to apply them again.

=============================  ======  =====
check (global_place.odb)       before  after
=============================  ======  =====
supply pins on no net          13,306  0
SDC lines that match nothing   0       0
check_setup lines              0       0
=============================  ======  =====

grid_engine-place-1: first placement of the partition
=====================================================

``make place LEVEL=grid_engine`` on the RTL of this landing: synthesis,
floorplan at 174.312 x 116.91 um, power grid, timing-driven global placement
with scan stitching, port buffers, ``repair_design``, detailed placement and
setup repair at SS with 5% OCV and 30 ps uncertainty. Clocks are ideal. A
second run on the same RTL gave the same figures to the picosecond.

.. code-block:: none

   [INFO GPL-1013] Total timing-driven delta area: 588.76 (+5.79%)
   scan: chain 0 on clk: 1674 flops
   [INFO RSZ-0027] Inserted 399 BUFx4_ASAP7_75t_L input buffers.
   [INFO RSZ-0094] Found 6035 endpoints with setup violations.
   [INFO RSZ-0051] Resized 524 instances: 65 up, 0 up match, 0 down, 459 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

==============================  ===============  ==============
figure                          global placement  placed
==============================  ===============  ==============
worst setup slack (ps)          -941.4           -24.1
total negative slack (ps)       -2,295,849       -1,790
logic cells                     58,377           59,081
SLVT share                      18.9%            19.5%
utilisation (cells and macros)  46%              47%
==============================  ===============  ==============

The slack at global placement is before any buffering of the high-fanout
nets. The worst path after repair is stage one of a 32 x 16 ``pme_mult``
(``u_point.g_order[2].u_mult``), a 32 x 8 slice product formed in one cycle:
28 cells from ``b[2]`` to ``part[0][40]``, 904 ps of arrival against 880 ps
required. Repair has nothing left to size on it, so the fix is in the
multiplier's pipeline, not in the flow.

The CI checks (``make ci-flow``) pass on this database: no SDC line that
matches nothing, a clean ``check_setup``, four legal register files, every
supply pin connected, four chains of 1,674 to 1,675 flops, no cell off the
approved list. The placed database passes the same checks with the full
power-grid trace.

Not yet run: clock tree, hold repair at FF, routing, IR drop. The port
budgets of ``constraints/grid_engine.sdc`` need matching ``[[timing.port]]``
entries before ``signoff run --early`` passes its sdc check.

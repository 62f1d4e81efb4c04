pme_mesh-place-1: top placement against a block without a clock tree
=====================================================================

The first complete top placement used the grid_engine views written from the
placed block (run grid_engine-place-1) and the first top SDC. It finished
with nearly every endpoint failing:

.. code-block:: none

   worst slack max -8486.4
   tns max -47622512.0
   logic cells 99411, SLVT 12.5%

Two causes showed in the worst paths.

The first was in the SDC. ``scan_en`` had an input delay on ``clk`` and a
second one on ``apb_clk`` with ``-add_delay``, so the clock-crossing bound
(``set_max_delay 943 -from [get_clocks apb_clk] -to [get_clocks clk]``) also
caught every scan enable path from the port, launched 2 ns late. repair_design
had buffered the 14,756 loads of ``scan_en`` as one chain of 60 buffers:

.. code-block:: none

   Startpoint: scan_en (input port clocked by apb_clk)
   Endpoint: u_result_stream.entry[2][393]$_DFFE_PP_
   ... 60 x BUFx16f ...
   -4301.9   slack (VIOLATED)

``scan_en`` now has a delay on ``clk`` alone, and in the flow's own mode
(scan_en free) its setup is bounded by the 10 ns shift period, since the
functional mode holds it low. With that, the second top run
(pme_mesh-place-2) fell from -47,622 ns to -11,788 ns of TNS.

The second cause was in the block's timing model. It was written from a
placed block with no clock tree, and the gated clock's 7,200 sinks on one
unbuffered net gave the model 8 ns of clock path:

.. code-block:: none

   913.0 ^ u_engine1/clk (grid_engine)
   -8033.8 -7120.8   macro clock tree delay
   -7695.8   slack (VIOLATED)

``flow/abstract.tcl`` now builds a trial clock tree (BUFx12 to BUFx4, M5
wire) in the model's own session, without writing it back, so that the model
carries a latency of the right size: 264 ps (min) to 306 ps (max) at SS
against 8,034 to 10,544 ps before. The real fix is the block's own clock tree
stage, after which the views are written from that database.

With the new views the third run (pme_mesh-place-3) comes within 132 ps.
Its worst path is stage one of a ``pme_mult`` in a frame transform lane, the
same shape that limits the partition.

=============================  ================  ================  ================
figure                         pme_mesh-place-1  pme_mesh-place-2  pme_mesh-place-3
=============================  ================  ================  ================
worst setup slack (ps)         -8,486            -7,696            -132.2
total negative slack (ps)      -47,622,512       -11,788,493       -2,594
logic cells                    99,411            99,514            98,465
SLVT share                     12.5%             12.4%             14.0%
=============================  ================  ================  ================

Each top run took 30 to 50 minutes on four threads, most of it in the
timing-driven global placement. Unchecked: hold at FF, clock tree, routing
and the top's IR drop.

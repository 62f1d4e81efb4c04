flat-timing-2: both modes with signoff's parasitics, and the IR sum
===================================================================

``scripts/flat_timing.sh`` on the netlists and SPEF that signoff wrote in
runs grid_engine-signoff-2 and pme_mesh-signoff-1 (``build/signoff/LEVEL/layout/final.v``
and ``parasitics/CORNER.spef``), in func and shift mode at SS and FF. It
took 10 minutes on two sessions at a time.

===========================  ===========  ===========  ===========  ===========
figure                       func SS      func FF      shift SS     shift FF
===========================  ===========  ===========  ===========  ===========
setup WNS (ps)               -25.1        +194.3       +331.9       +563.1
hold WNS (ps)                +21.9        +1.6         +21.9        +1.6
setup across the edges (ps)  +1.2         +320.1       +5,356       +6,281
hold across the edges (ps)   +61.5        +20.5        +61.5        +20.5
clk latency min-max (ps)     422-557      256-364      422-557      256-364
core skew (ps)               134.6        107.9        134.6        107.9
===========================  ===========  ===========  ===========  ===========

Every session fails on the core skew, over its 100 ps, and func SS on the
top's setup miss. The figures equal those of run flat-timing-1, since the
kit has one set of RC rules and signoff's extraction gives the same
parasitics as the flow's. Shift mode meets setup and hold at both corners.

IR sum
------

``make ir-sum`` on the same two runs:

.. code-block:: none

   VDD             0.662       9.170   9.832     2.00 FAIL
   VSS             0.635       7.493   8.128     2.00 FAIL

The script first refused the partition's report, since it took only a
passing or failing check as measured; an open check, whose miss a pending
row covers, has measured its drop too. It now reads open checks, and its
self-test has a case for each.

With each bump modelled as a 16 um pad over its net's M9 strap (540 feed
points a net in place of 54), ``signoff run --only ir`` on the same
databases gives 6.44% on VDD and 5.63% on VSS at the top, still worst at
the engines' centres.

flat-timing-6: the top of run pme_mesh-signoff-2, across the grid_engine copies
===============================================================================

``make flat-timing`` on the netlists and SPEF that signoff wrote in runs
pme_mesh-signoff-2 and grid_engine-signoff-6 (release-1), in func and shift
mode at SS and FF, in 412 s. The top's Vt swap now keeps 25 ps of setup, in the top's
own timing, on every path out of an engine (design review S-6).

===========================  ===========  ===========  ===========  ===========
figure                       func SS      func FF      shift SS     shift FF
===========================  ===========  ===========  ===========  ===========
setup WNS (ps)               +4.4         +177.1       +324.8       +576.9
setup TNS (ps)               0            0            0            0
hold WNS (ps)                +15.7        +5.3         +15.7        +5.3
setup across the edges (ps)  +18.3        +355.4       +4,790.3     +5,927.5
hold across the edges (ps)   +41.9        +15.7        +41.9        +15.7
clk top mean arrival (ps)    488.1        292.9        488.1        292.9
clk latency min-max (ps)     477.8-571.8  284.8-363.0  477.8-571.8  284.8-363.0
core skew (ps)               94.0         78.2         94.0         78.2
===========================  ===========  ===========  ===========  ===========

.. code-block:: none

   func SS: FLAT func SS PASS
   func FF: FLAT func FF PASS
   shift SS: FLAT shift SS PASS
   shift FF: FLAT shift FF PASS
   FLAT TIMING PASS

The path that missed by 1.2 ps in release-1 (engine 0's ``sum_data[96]``
into the centre sum's ``west_data[119]``) is off the list of the five worst
paths across the edges; the worst, +18.3 ps, runs from engine 1's
``sum_data[0]`` into ``east_sum[23]``. Through the engine's model, the top
read +19.7 ps on the release-1 path, against -1.2 ps flat: the model has an
ideal edge at the engine's clock pin, which the top's tree reaches with 98.5
ps of transition at SS, so the engine's outputs come about 19 ps later flat.

The project's other checks on the same two runs all passed: scan shift
through every chain of the top (``make scan-shift``, 119 s), SLVT share 10.1%
and utilisation 74.6% with 12.0 um channels (``make figures``), idle against
full-load power (1.06%, ``make power-windows``), the IR-drop sum (VDD 1.742%,
VSS 1.798%, limit 2%, ``make ir-sum``) and the four-state reset check
(``make xcheck``).

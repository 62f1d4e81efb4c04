pme_mesh-route-3: the top rebuilt with the wider M8 and M9 grid and a balanced tree
==================================================================================

``make place LEVEL=pme_mesh ABSTRACT_FROM=placed`` from an empty build
folder, then ``make gds LEVEL=pme_mesh`` on commits 97ae16c to dd5b0ea. The
floorplan and placement ran on the partition's views written from its placed
database; the abstract written later from its final database (run
grid_engine-route-2) is the same file, so they did not run again, and the
clock tree and everything after it ran on the final views.

Changes against pme_mesh-route-2:

- Power grid: M8 and M9 straps of 2.0 um every 6.25 um (1.6 um every 25 um
  before), and the core straps stop 0.5 um from each engine (1.08 um
  before). With 1.08 um, the first row's rail along each engine's long edge
  had one M2 to M5 via stack over the engine's 174 um (pdngen removed the
  others, PDN-0195); with 0.5 um it has 32, one on each M5 strap, for VDD
  and for VSS. pdngen ran without a warning.
- Clock tree: ``flow/pme_mesh/clock_balance.tcl`` (the leaves brought into
  one window by delay buffers, registers on trunk nets given their own
  buffer).

An estimate of the static drop with OpenROAD's PSM on the floorplan (engines
as 60 mW each, the top's own 46 mW spread over the taps, ideal feeds at the
bump points) gave, at the engines' centres, 41.7 / 36.7 mV on VDD / VSS with
the old grid, 17.7 / 14.2 mV with the new one, and 13.3 / 12.0 mV with the
M7 straps at 5.4 um in addition, which this run does not have. Those are
estimates of a simplified load, not signoff's figures.

.. code-block:: none

   clock balance: before: 715 leaves, 13967 sinks, 455.3 to 615.3 ps, spread 160.0 ps
   clock balance: after: 715 leaves, 13967 sinks, 500.1 to 614.7 ps, spread 114.6 ps
   clock balance: 171 sinks outside the window

==============================  ==========  ===========  ============  ==========
figure                          placed      clock tree   global route  extracted
==============================  ==========  ===========  ============  ==========
setup WNS at SS (ps)            +8.9        +0.3         -2.3          -10.6
setup TNS at SS (ps)            0           0            -2.4          -19.9
hold WNS (ps)                   -           +14.8        +14.8         -3.0
logic cells                     91,496      105,373      106,184       106,205
SLVT share                      11.3%       9.9%         9.9%          9.9%
==============================  ==========  ===========  ============  ==========

The tree's hold repair added 12,181 hold buffers, and the repair after
global routing 765 more, against 591 after global routing in
pme_mesh-route-2. The balancing delays some leaves by up to four buffers
while the scan chains, stitched by placement before the tree, run across
leaves; whether the shift paths take most of the hold buffers was not
counted in this run.
Global routing has no overflow (21.8% of the resources). The detailed router
went through six passes (27,004, 3,391, 1,980, 23, 4 and 0 markers) in 55
minutes on eight threads, 30.7 GB at peak.

The final database is the routed one (``FINAL_FROM := routed``). The
extracted top misses setup by 10.6 ps at SS (19.9 ps in all) and hold by
3.0 ps in the flow's own analysis. The ECO stage was started on its own on
the routed database (161 new or resized cells); its result is not in the
final database.

.. code-block:: none

   build/pme_mesh/final.gds: 4 x grid_engine (hierarchy, counted through)
   build/pme_mesh/final.gds: top cell pme_mesh, 2952509 standard cells, 3644479 vias, 0 off the list
   scan_shift: PASS, 0 failures        (chains 16 to 18 of 4,653 and 4,654 flops, 19 of 657)
   FIGURE slvt_share_pct 9.88
   FIGURE core_utilisation_pct 74.82
   FIGURE channel_um[u_engine0:u_engine1] 11.976

Signoff on this database
------------------------

``signoff run signoff/pme_mesh.toml --only
parasitics,slack,clocks,electrical,power,ir,routing -j 4`` (not a whole run;
drc, lvs and the function checks left out). Of the groups that had reported
when this record was written:

.. code-block:: none

   PASS  parasitics   3 of 3 items passed
   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.010648 ns, 4 of 31343 endpoints miss, by 0.01994 ns in all
           fail hold/func/FF: -0.002212 ns, gin_data[21]$_DFFE_PP_/QN to u_frame_transform.u_former.op[4]$_DFF_P_/SI
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 112 pins over; worst _090773_/Y 0.4287 ns (at most 0.32)
           fail slew/func/FF: 48 pins over; worst _118427_/B 0.3771 ns (at most 0.32)
   PASS  power        4 of 4 items passed
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 64.758 ps (at most 60), u_spline_unit.g_point[4].g_order[1].sum[0][76]$_DFFE_PP_/CLK;
                3 of 14618 pins over

Signoff's setup figure equals the flow's (-10.6 ps). The port registers now
pass their skew item (79.8 ps from the mean in pme_mesh-signoff-1), and the
clock slew is 64.8 ps on three pins (154 ps before). The ir and routing
groups had not reported when this record was written, so the new grid's
drop is not measured yet. The hold misses are on
scan-in pins. The ECO stage repairs slew with a 20% margin and setup, and
its database routed clean, but it is not in this final database.

.. image:: pme_mesh-route-3.png
   :width: 480
   :alt: routed pme_mesh: atom store in the west column, four engines around the spine

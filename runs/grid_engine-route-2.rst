grid_engine-route-2: the partition rebuilt from synthesis; its ECO route does not close
======================================================================================

``make gds abstract LEVEL=grid_engine`` from an empty build folder on commit
97ae16c and its successors (the RTL of the freeze, the flow of
grid_engine-route-1 with the ECO stage of grid_engine-signoff-2). Synthesis
to the routed database took 29 minutes on four threads, eight for routing.

Synthesis to routing
--------------------

Synthesis, placement, the clock tree and the route gave the same figures as
grid_engine-route-1, to the cell:

==============================  ==========  ===========  ============  ==========
figure                          placed      clock tree   global route  extracted
==============================  ==========  ===========  ============  ==========
setup WNS at SS (ps)            +28.0       +7.9         +0.2          -1.6
hold WNS (ps)                   -           +15.0        +15.0         +8.9
logic cells                     53,617      57,594       57,687        57,687
SLVT share                      5.7%        5.3%         5.3%          5.3%
==============================  ==========  ===========  ============  ==========

Global routing has no overflow (24.6% of the resources). The detailed router
ended with no violation after five passes (11,976, 1,311, 617, 13 and 0
markers) in 17.5 minutes on eight threads, 21.2 GB at peak.

ECO
---

The ECO stage of grid_engine-signoff-2 (repair against the routed
extraction, slew margin 20%, hold margin 15 ps) was run four ways, and none
routed clean:

==========================================  =============  ============================
ECO                                         cells changed  detailed route
==========================================  =============  ============================
hold margin 15 ps, reroute of the nets of   225            DRT-1231 on
the pin without access                                     packet\[1657\]$_DFFE_PP_/SE,
                                                           then 62 markers for 60 passes
the same, new cells padded one site         225            60 markers after two passes,
                                                           DRT-1231 (stopped by hand)
hold margin 5 ps                            16             471, 43 markers, DRT-1231
the same, then every signal net's wires     16             43 markers for 64 passes
destroyed and routed from the kept guides
==========================================  =============  ============================

The markers are shorts, end-of-line keep-outs and spacing on M2 and M3,
spread over the block. A comparison of the routed database with the ECO's
database just before its route (same session steps, no detailed route)
found no change outside the changed cells, their fillers and their nets'
guides: 34 of the 43 markers lie on nets that the ECO changed, and 9 on the
four clock nets that carry the tree's non-default rule. The ECO's
incremental global route ran without the route stage's layer adjustments;
the stage now sets them, and whether that cures the markers has not been
run.

``flow/eco.tcl`` now fails when its route stops or ends with markers, and
``flow/grid_engine.mk`` takes the routed database as final (``FINAL_FROM :=
routed``). The partition's final database, GDS and timing views are
therefore those of the routed database:

.. code-block:: none

   worst slack max -1.6
   tns max -1.6
   worst slack min 8.9
   build/grid_engine/final.gds: top cell grid_engine, 428360 standard cells, 605688 vias, 0 off the list

The abstract written from the final database equals the one written from the
placed database, byte for byte, so the top's floorplan and placement, which
started on the placed views, did not run again.

.. image:: grid_engine-route-2.png
   :width: 480
   :alt: routed grid_engine: four register files along the north edge, pins on the south edge

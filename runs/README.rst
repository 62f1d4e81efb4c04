Runs
====

One row a run that decided something. Setup slacks are at SS with 5% OCV
and 30 ps setup uncertainty, with ideal clocks before the clock tree. Hold is
the worst over the corners that the run judged. Area counts cells and macros.
A dash is a figure that the stage does not give.

=====================  ===============  ========  ============  =====  ========  ===  ===========
run                    stage reached    WNS (ps)  TNS (ps)      hold   overflow  DRC  area (um2)
=====================  ===============  ========  ============  =====  ========  ===  ===========
grid_engine-synth-1    synthesis        -         -             -      -         -    8,188
pme_mesh-synth-1       synthesis        -         -             -      -         -    17,630
grid_engine-check-1    global place     -         -             -      -         -    -
grid_engine-place-1    placement        -24.1     -1,790        -      -         -    9,195
pme_mesh-floorplan-1   floorplan        -         -             -      -         -    -
pme_mesh-place-1       placement        -8,486    -47,622,512   -      -         -    101,479
pme_mesh-place-2       placement        -7,696    -11,788,493   -      -         -    101,486
pme_mesh-place-3       placement        -132.2    -2,594        -      -         -    101,362
grid_engine-route-1    final (ECO)      +4.1      0             +15.0  0         0    9,029
pme_mesh-place-4       placement        +6.4      0             -      -         -    100,759
grid_engine-signoff-2  whole signoff    +4.1      0             +15.0  0         0    9,029
pme_mesh-route-1       detailed route   -         -             +14.7  0         -    -
pme_mesh-route-2       final (routed)   -25.1     -330          +2.0   0         0    -
pme_mesh-signoff-1     whole signoff    -25.1     -330          +2.0   0         0    101,724
grid_engine-route-2    final (routed)   -1.6      -1.6          +8.9   0         0    9,029
grid_engine-signoff-3  whole signoff    -1.6      -1.6          +8.9   0         0    8,955
pme_mesh-route-3       final (routed)   -10.6     -19.9         -2.2   0         0    102,000
pme_mesh-eco-1         whole signoff    -2.0      -2.0          +5.4   0         0    102,016
grid_engine-route-3    final (routed)   +28.3     0             +10.6  0         0    9,037
grid_engine-signoff-4  whole signoff    +28.3     0             +9.0   0         0    9,037
grid_engine-signoff-5  whole signoff    +28.3     0             +9.0   0         0    9,037
pme_mesh-route-4       whole signoff    -1.1      -1.7          -12.0  0         0    102,155
grid_engine-signoff-6  whole signoff    +7.9      0             +0.3   0         0    9,063
pme_mesh-route-5       whole signoff    -19.8     -53.9         -0.4   0         0    92,211
release-1 (grid)       whole signoff    +7.9      0             +0.3   0         0    9,063
release-1 (top)        whole signoff    +4.4      0             +5.3   0         0    92,227
pme_mesh-signoff-2     whole signoff    +4.4      0             +5.3   0         0    92,227
flat-timing-6          flat timing      +4.4      0             +5.3   -         -    -
release-2 (grid)       whole signoff    +7.9      0             +0.3   0         0    9,063
release-2 (top)        whole signoff    +4.4      0             +5.3   0         0    92,227
edge-agreement-1       models           -         -             -      -         -    -
pme_mesh-clock-1       global route     +9.8      0             +14.6  0         -    91,956
grid_engine-clock-1    signoff timing   +8.9      0             +9.0   0         0    -
pme_mesh-clock-2       global route     +10.0     0             +14.6  0         -    91,964
grid_engine-clock-2    whole signoff    +13.5     0             +9.9   0         0    9,146
pme_mesh-model-1       models           -         -             -      -         -    -
release-3 (grid)       whole signoff    +13.5     0             +9.9   0         0    9,146
release-3 (top)        whole signoff    +0.2      0             +0.4   0         0    92,025
edge-agreement-2       models           -         -             -      -         -    -
pme_mesh_progress-1    ECO route        -45.6     -             -8.5   -         3    -
pme_mesh_progress-2    final (ECO)      +2.6      0             +0.7   0         0    92,095
pme_mesh_progress-3    whole signoff    +1.8      0             +0.7   0         44   92,094
pme_mesh_progress-4    whole signoff    +2.0      0             +0.5   0         0    92,099
pme_mesh_progress-5    final (ECO)      +0.5      0             +0.7   0         0    92,096
port-faults-1          bench            -         -             -      -         -    -
release-4 (grid)       whole signoff    +13.5     0             +9.9   0         0    9,146
release-4 (top)        whole signoff    +1.8      0             +7.3   0         0    92,045
port-faults-2          bench            -         -             -      -         -    -
=====================  ===============  ========  ============  =====  ========  ===  ===========

Each run has a record beside this file, except pme_mesh-place-2 and
pme_mesh-place-3, which are described in the record of pme_mesh-place-1.
``*-place-*.png`` and ``*-route-*.png`` are the layout pictures of the placed
and routed levels. ``grid_engine-route-4.png`` is the routed partition that
grid_engine-signoff-6 judged, and ``grid_engine-place-2.png`` a placement of
the partition's first outline, from before the resize.
``flat-timing-*.rst`` are the flat timing runs across the engine copies,
``edge-agreement-*.rst`` the comparisons of the top's own timing with flat
timing across the engines' edge, ``pme_mesh-model-1.rst`` the top's own
timing model, and ``handoff-*.rst`` the hand-off runs
(``make handoff``).
``pme_mesh_progress-*.rst`` are the runs of release 1.2's ECO on release
1.1's routed top (``make progress``).
``flow-settings.rst`` is not a run. It gives the runs behind the values in
the flow's settings files and the findings behind the stage scripts'
comments.

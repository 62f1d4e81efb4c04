grid_engine-signoff-6: the partition resized to 52% and signed off
===================================================================

The partition's first outline was sized before any routing, with 20% growth
assumed, and the routed partition used 45.7% of its core (run
grid_engine-signoff-4). The core is now 161.568 x 107.73 um, 52% of the
9,037 um2 that run grid_engine-route-3 routed, and the die 163.728 x 109.89
um (17,992 um2, against the goal of 17,250 to 18,600 um2). The register files
stay flush north and the pins on the south edge, and the M5 and M6 straps
keep their 2.7 and 5.4 um pitch, as derived in the floorplan document.

``make gds LEVEL=grid_engine THREADS=8`` from the floorplan (52 minutes),
``make abstract LEVEL=grid_engine`` (one session a corner), then ``signoff run
signoff/grid_engine.toml -j 4 --record --out build/signoff/grid_engine`` (32
minutes), which rewrote the partition's rows in ``runs/signoff.csv``.

.. code-block:: none

   SIGNOFF PASS grid_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  goals        2 of 2 items passed

==============================  ==================  ==================
figure                          grid_engine-        grid_engine-
                                signoff-4           signoff-6
==============================  ==================  ==================
die (um2)                       20,379              17,992
core utilisation after routing  45.7%               52.5%
setup slack at SS (ps)          +28.3               +7.9
worst hold slack (ps)           +9.0 (FF)           +0.3 (SS), +5.1 FF
static drop VDD, VSS            0.44%, 0.44%        0.45%, 0.46%
clock skew (ps)                 29.8                58.7
port skew (ps)                  14.0                17.9
clock tree path at SS (ps)      197 to 238          198 to 269
power on the workload (mW)      59.8                58.7
mutants caught                  90%, 85%            90%, 85%
==============================  ==================  ==================

The denser partition lost 20 ps of setup, and its clock tree spreads its
registers over 70 ps at SS instead of 41, which the top's flat timing across
the hierarchy has to absorb. The worst hold, +0.3 ps at SS and +5.1 ps at FF,
is on the input ``scan_in[0]`` into the first flop of its chain, against the
input budget. Inside the partition hold is better, and the flat run on the
new top shows what it leaves across the hierarchy.

The flow's own final report reads -21.9 ps, on ``scan_en`` to the scan
enables. The flow's SDC leaves ``scan_en`` free so that shift paths get hold
repair, while signoff holds it at 0 in func and times shift at 10 ns. With
``scan_en`` at 0 the flow's figure is +7.9 ps setup and -2.9 ps hold at FF.

The bench figures changed with the testbench: the spread rate is now taken
where the engines do the work (36 cycles an atom), and the atom port's rate
is kept as ``bench_spread_accept_cycles_per_atom`` (18).

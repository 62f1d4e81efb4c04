grid_engine-synth-1: ABC script on the approved list
====================================================

The first synthesis of grid_engine on the approved list with a delay-oriented
ABC script (``strash; dch; map -B 0.9``, Yosys's default $alu mapping and a
Kogge-Stone carry tree) gave far more cells than the plan:

.. code-block:: none

   ABC: WireLoad = "none"  Gates = 101111  Area = 10077.62  Delay = 13400.29 ps
   Chip area for module '\grid_engine': 13997.520160
   113556 cells, 8103 flops, 34.9% SLVT

The approved list has no MUX cells, no fractional drives and none of the
AOI and OAI gates with a three-input branch, and FA, HA and MAJ are gone too.
``map -B 0.9`` then builds every adder and multiplier slice from NAND2x1,
NOR2x1 and OAI21x1 and duplicates logic for delay. We kept Booth encoding for
the multipliers (``synth -booth``), dropped the Kogge-Stone map and compared
three ABC mappings on the same RTL, each followed by ``repair_design`` and a
look at slack on the unplaced netlist:

==========================  =======  ===========  =====  ===============
ABC mapping                 cells    area (um2)   SLVT   worst slack (ps)
==========================  =======  ===========  =====  ===============
``map -B 0.9``              79,040   10,248       32%    -542
``map -a``                  56,030   7,972        23%    -584
``&nf`` (kept)              55,952   8,188        26%    -302
==========================  =======  ===========  =====  ===============

All three worst paths were the same unbuffered 129-load write-mask net, which
repair_design leaves to placement, so the slack column only rules out a
large loss. ``&nf`` maps for delay with area recovery and gave the fewest
cells, so ``flow/abc.script`` uses it. The RTL changed between the first run
and the comparison (8,103 flops then 6,697), so the first row of the
comparison is the fair baseline, not the 113,556 cells above.

Still open: 55,959 cells is above the signoff bar for files.synth (1.5 times
the 52,000 of the limits file is 78,000, so it passes, but it is 2.2 times
the planned 26,000), and the partition is sized for it in doc/floorplan.rst.

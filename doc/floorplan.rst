Floorplan
=========

pme_mesh is placed as one top level with four copies of the hardened
partition ``grid_engine``. The partition is sized from its routed cells and
register files (52% utilisation on a 3:2 core), and the top's size follows
from the partition's outline, the 12 um channels between the engines, the
west SRAM column and the spine. The flow in ``flow/`` builds both levels as
described here. Figures name the run that produced them
(the records are in ``runs/``). Runs before clock tree synthesis use ideal
clocks, and the register files and atom-store SRAMs have a typical view only,
so every slack below is an estimate.

grid_engine
-----------

Size
~~~~

The partition is sized for 52% utilisation after routing, counting cells,
taps and register files over the core, with 50 to 54% allowed. The first
outline was sized before any routing, from the synthesized netlist, the scan
flops and an assumed 20% growth, and came out at 45.7% once routed (run
grid_engine-route-3), because the flow grew the cells by only 4.2% from
placement to routing. The outline is now sized from that routed database.

=====================================  ============  ==========================
item                                   area (um2)    source
=====================================  ============  ==========================
standard cells and taps at routing      7,913         run grid_engine-route-3
four register files                     1,124         8.36 x 33.6 um each
total at routing                        9,037         run grid_engine-route-3
core at 52%                             17,379
=====================================  ============  ==========================

A 3:2 rectangle of that area is 161.5 x 107.6 um. The core is 161.568 x
107.73 um (2,992 sites by 399 rows) and the die adds a 1.08 um margin on every
side, so the die is 163.728 x 109.89 um (17,992 um2). The first outline was
172.152 x 114.75 um of core. Synthesis (run grid_engine-synth-1) gave 55,959
cells (6,697 flops, 21,617 AO/OA gates, 7,107 XOR and XNOR gates), and the
partition's planned size of 56,000 cells is taken from it.

Register files
~~~~~~~~~~~~~~

The four ``fakeregfile_128x64`` stand flush with the north core edge in two
facing pairs. Banks 0 and 1 form the west pair and banks 2 and 3 the east pair,
since an unload beat reads banks 0 and 1 or banks 2 and 3 together. In each
pair the west bank is mirrored (MY), which brings its pins to its east side,
and the east bank is upright (R0) with its pins on its west side. The two pin
columns face an 18.036 um channel that holds the accumulate pipelines of both
banks. The west pair is flush with the west core edge and the east pair with
the east core edge, so no row narrower than 14 um is left beside a macro.

==========  ======  ===========  ===========
bank        orient  x (um)       y (um)
==========  ======  ===========  ===========
0           MY      1.080        75.168
1           R0      27.476       75.168
2           MY      127.892      75.168
3           R0      154.288      75.168
==========  ======  ===========  ===========

The bottom edge of each bank is on the 48 nm M4 grid, so its M4 pins line up
with the tracks, which leaves the top 42 nm below the core edge. A keep-out of
1.08 um around each bank is cut from the rows. The channel rows are then
15.9 um long, which is enough for the taps.

Each register file has 146 inputs, and its typical-only view asks for 50 ps
of hold at every corner. Two to five BUFx2 (0.073 um2) on each input take up
to 107 um2 a pair, about 210 um2 at placement density, which is a third of the
channel beside the macros. The rest of the channel and the area below it take
the read, forward and write registers.

Pins
~~~~

All 662 signal pins are on the south edge on M5, in data-flow order from
west to east: packet in (``pkt_*``), partials out (``sum_*``), unload out
(``gout_*``), load in (``gin_*``), control (``ctl_*``, ``clk_en``, ``rst_n``)
and scan (``scan_*``). The pitch is the largest whole number of M5 tracks
that fits every pin into the core edge less 2 um at each end. On the
161.568 um edge that is four tracks (0.192 um), and the pins take 126.9 um
of it. ``clk`` sits in the middle of the row, one pitch west of the die's
centre line (x = 81.66 um against 81.864 um), so the tree starts from the
centre.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M6. The grid has M1 and M2 rails on every row, M5
straps (0.12 um wide, 2.7 um pitch) and M6 straps (0.288 um wide, 5.4 um
pitch), and the supply pins are the M6 straps. At a 5.4 um M5 pitch the rails
between a register file's halo and the first strap beyond it were fed from
one side, and the partition's static drop was 0.66% against its 0.5% share
(run grid_engine-signoff-3). At 2.7 um the resized partition reads 0.446% on
VDD and 0.458% on VSS (run grid_engine-signoff-6). The register files have
their supply on M4 bars across the macro, so a macro grid lays M5 straps at
2.7 um pitch over each bank and drops vias to the M4 bars. Both supply nets
pass ``check_power_grid`` in the power stage of run grid_engine-signoff-6
(PSM-0040, every shape connected).

Scan
~~~~

Every flop is swapped for the SDFH flop of the same drive and threshold after
the floorplan, and the chains are stitched after global placement. The flops
are cut into four vertical stripes of equal count, one chain each, and each
stripe is walked in rows of 5 um. The four chains in run grid_engine-place-1
hold 1,674, 1,674, 1,674 and 1,675 flops. SDFH has only an inverted output,
so each chain inverts at every stage.

Placement result
~~~~~~~~~~~~~~~~

The table is from the first placement of the partition, on the first
outline at 47% utilisation. The resized partition's figures after routing
are in run grid_engine-signoff-6.

==================================  ==================
figure (run grid_engine-place-1)    value
==================================  ==================
logic cells                         59,081
utilisation (cells and macros)      47%
worst setup slack at SS             -24.1 ps
total negative slack at SS          -1,790 ps
SLVT share of cells                 19.5%
==================================  ==================

pme_mesh
--------

Arrangement
~~~~~~~~~~~

The top is a west-to-east spine with two engines north and two south of it.
``u_engine0`` (NW) and ``u_engine1`` (NE) stand in R0 with their pins on
their south edge, ``u_engine2`` (SW) and ``u_engine3`` (SE) are mirrored (MX)
so that their pins face north. Every engine therefore has its pins on the
spine. The west and east engines are 12.0 um apart.

The two ``fakeram7_256x256`` of the atom store are 84 um tall and can't stand
in the spine, and a FinFET bit cell must not be turned by 90 degrees. They
stand in a west column instead, one north and one south of the spine's west
end, flush with the west core edge. The north SRAM is mirrored (MY) and the
south SRAM turned by 180 degrees, so both have their pins on their east side,
facing a 20 um read channel that holds their read registers. Atom input,
frame transform and result stream sit at the spine's west end next to the
channel, packet issue and reduction at the spine centre, which is equally far
from the four engines, and the grid port logic in a 20 um column at the east
end.

=========================  ======  ===================
instance                   orient  lower left (um)
=========================  ======  ===================
``u_engine0``              R0      54.432, 191.160
``u_engine1``              R0      230.160, 191.160
``u_engine2``              MX      54.432, 1.080
``u_engine3``              MX      230.160, 1.080
atom store 0 (north)       MY      1.080, 191.136
atom store 1 (south)       R180    1.080, 26.904
=========================  ======  ===================

Size
~~~~

The width adds up from the west: the 1.08 um margin, the SRAM (33.25 um), the
read channel (20 um), two engines (163.728 um each) with the 12 um channel
between them, the port column (20 um) and the east margin, 415.152 um in all.
The height is the two engines (109.89 um each), the spine and the margins.

The spine height comes from the nets that cross it lengthwise. About 780 nets
run between the spine's west end, its centre and the east engines' pins. They
run on M4 (20.8 tracks per um) and M6 (15.6 tracks per um), and we leave half
of those tracks for local routing and the M6 straps, which gives 18 usable
tracks per um and a spine of at least 43 um. The spine also holds most of the
top's own logic. Synthesis of the top (run pme_mesh-synth-1) gave 92,925
cells, 12,046 um2 of them standard cells, and the top's planned size is now
93,000 cells (the size bar is 1.5 times that). With the 14,756 scan flops
that is 13,123 um2, and a spine of 80 um leaves 46,331 um2 outside the
macros, so the top's own logic starts at 28% of it. The die is 415.152 x
302.13 um (1.37:1, near 4:3), and the core is 123,885 um2. The outline
follows the partition's, which was made 6% narrower and 6% lower for its 52%
utilisation. The first outline was 436.32 x 316.17 um.

Pins
~~~~

Atom input and result stream pins are on the west edge and the grid ports on
the east edge, on M4 at 0.288 um pitch across the middle of the spine. Clock,
resets, APB and scan pins come up the channel between ``u_engine2`` and
``u_engine3`` on M5 at 0.096 um pitch. There are 126 of them, so the row is
12.0 um long from the first pin centre to the last, as long as the channel.
The pins sit on the M5 tracks, which puts the row 36 nm west of the channel
(centres at 218.124 to 230.124 um, channel from 218.160 to 230.160 um).

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7, and M8 and M9 carry power only. The grid repeats
the partition's rails and M5 and M6 straps over the top's own rows, and adds
M7 straps in VSS and VDD pairs (0.544 um each, 0.1 um apart, 5.168 um pitch),
M8 and M9 straps (2.0 um, the widest the kit allows, at 5.0 um pitch, ten to
a bump pitch) and supply pins on M9. Over each engine the M7 straps drop vias
onto the engine's M6 supply pins. Over each SRAM, M5 straps reach its M4
supply bars. The core straps stop 0.5 um from each engine and SRAM, so that
the first row's rail along a macro's edge gets its vias. The vias between M6
and M7 and between M7 and M8 are cut at 78 nm pitch and those between M8 and
M9 at 114 nm, because pdngen's default arrays break the kit's via spacing
above M6.

The static IR-drop analysis enters a block's current at the middle of each of
its supply pins, so each engine's current comes in along its vertical centre
line and the M6 pins carry it sideways to the nearest M7 straps. The M7 pitch
is a 34th of the 175.728 um between the west and east engines' centres
(5.168 um, 5.48 um on the first outline), and its offset puts the gap of one
pair on the west engines' centre line, so that one pair straddles every
engine's centre.

The grid was chosen on the first outline with OpenROAD's PSM on the
floorplan, with signoff's feed points and the floorplan's assumed loads:
60 mW for each engine, 6 mW for each SRAM and 46 mW for the top's own logic,
spread over its tap cells. Signoff measures 58.7 mW for an engine on its
workload (run grid_engine-signoff-6). The drops at the engines (worst of the
four) were:

==============================================  ==========  ==========
grid on the first outline                       VDD (mV)    VSS (mV)
==============================================  ==========  ==========
M7 every 10.8 um, M8/M9 every 6.25 um            17.8        14.4
M7 every 5.4 um                                   13.5        12.1
M7 pairs on the centres, 5.48 um                  9.6         8.4
the same, M8/M9 every 5.0 um                      8.5         7.7
==============================================  ==========  ==========

The last row is the grid that run pme_mesh-route-4 built, and its record
quotes that row as the floorplan estimate. No run record holds the other
rows, which were estimated before that run. With the old grid, engine 0's
centre was 2.7 um from a VDD strap and engine 1's lay on one (8.7 mV). The
SRAMs' halo of 1.08 um had left the first rail above the south SRAM without
vias over its 33 um width, which read 13 mV at its west end, and at 0.5 um
it is fed like the others. These two figures come from the same estimate
on a simplified load, which no run record holds either. On the current grid
(M7 pairs at 5.168 um) signoff reads 9.07 mV (1.30%) on VDD and 9.38 mV
(1.34%) on VSS, both at ``u_engine2`` (run pme_mesh-signoff-2).

Placement result
~~~~~~~~~~~~~~~~

The top is now placed and timed with the views of the signed-off partition
(run grid_engine-signoff-6), whose clock-tree paths are 198.4 to 268.6 ps at
SS. The table below is from the first outline, when the engines were timed
by the views of run grid_engine-place-1. Their clock latency came from a
trial tree built only in the session that writes the views (264 to 306 ps
at SS). Run pme_mesh-place-3 has no record of its own. Its figures are held
in the record of run pme_mesh-place-4, except the 30% of top logic over its
rows, which no run record holds.

===============================  ==================
figure (run pme_mesh-place-3)    value
===============================  ==================
logic cells                      98,465
utilisation (cells and macros)   74%
top logic over its rows          30%
worst setup slack at SS          -132.2 ps
total negative slack at SS       -2,594 ps
SLVT share of cells              14.0%
===============================  ==================

The worst path was stage one of a ``pme_mult`` in a frame transform lane,
as it was in the partition. Stage one now reduces the partial products to a
sum and a carry word and leaves the one carry-propagate add to stage two.
With that change the top places at +6.4 ps (run pme_mesh-place-4) and the
partition at +28.0 ps (run grid_engine-route-1).

Clock trees
-----------

Both levels place the upper part of their clock by script before the tree
builder runs. The level's trunk script (``CTS_TRUNK``) puts fixed buffers
on wires with double width and spacing and names the nets below them, and
``flow/cts.tcl`` then lets the builder make only those local trees, with
BUFx12, BUFx8 and BUFx4 (LVT) and the clock wires estimated on M5. The
register files and the atom-store SRAMs are taken off the clock before the
tree is built, because the builder would put them on a tree of their own
and balance it only coarsely against the registers. Each then gets a BUFx8
beside its clock pins, fed from the tree level whose arrival comes nearest
the median latency of the registers at SS.

grid_engine
~~~~~~~~~~~

The engine's clock passes the entry clock gate, a trunk of two buffers and
one balanced tree (``flow/grid_engine/clock_trunk.tcl``). The gate is fixed
on the nearest free site with its CLK input over the ``clk`` pin, so the
net from the pin is about 1 um long. A BUFx16f stands against the gate's
output and a second at the middle of the registers' bounding box, about
53 um up the core, and both nets have double width and spacing on M4 to M6
(``CTS_TRUNK_BUFFERS``). The builder roots its tree at the middle of the box
anyway. Below the trunk it builds one net, ``clk_tree``, with a buffer at
least every 30 um, even splits and BUFx16f on the branches
(``CTS_TREE_OPTIONS``).

=============================================  =================  =================  ==========================
figure                                         release 1.0        release 1.1        runs
=============================================  =================  =================  ==========================
``clk`` pin to the gate's clock input, SS      28.5 ps            4.9 ps             grid_engine-clock-1
register skew at SS at global route            69.6 ps            37.7 ps            grid_engine-clock-1
clock skew in signoff's timing                 58.7 ps            31.2 ps            grid_engine-signoff-6,
                                                                                     grid_engine-clock-1
clock-tree path of the late model at SS        223.8 to 287.9 ps  273.9 to 307.4 ps  pme_mesh-clock-1,
                                                                                     grid_engine-clock-1
=============================================  =================  =================  ==========================

The release-1.0 model in the last row is that engine written again by the
new model flow. Two weak spots remain (run grid_engine-clock-1). The
register files hang on two fourth-level nets, so the two north quadrants
arrive 15 to 20 ps late after global route, and one leaf of the builder's
fixed clusters straddles bank 2 and takes about 54 ps against 38 ps.

pme_mesh
~~~~~~~~

``clk`` comes up the channel between ``u_engine2`` and ``u_engine3`` to the
centre of the spine, midway between the four engines' clock pins, through a
BUFx24 every 75 um (``TRUNK_BUFFER``, ``TRUNK_STEP_UM``). At the centre the
trunk feeds two parts.

The engines get four branches of equal length. Each is a BUFx16f at the
centre and a second 12 um short of the engine's pin (``BRANCH_BUFFER``,
``BRANCH_END_UM``), so every engine sees the same two stages and a sharp
edge. The engines' models are written at the transition these branches give
(see ``doc/integration.rst``).

The top's own registers hang on a fishbone behind a split buffer at the
centre. Taps stand every 50 um along the spine (``TAP_BUFFER`` BUFx12,
``TAP_PITCH_UM``). The split drives one driver for the centre tap and one for
every segment of two taps on each arm (``SEGMENT_TAPS``), placed at the
segment's inner end. Every tap is then two stages below the split and at
most 100 um of wire from its driver. The centre logic has its own tap,
so its registers diverge at that tap. In an H-tree the two innermost taps
would share only the root, about 120 ps above them.

Each register belongs to the region of its nearest tap and its clock domain
(the gate that clocks it, or none). A region of fewer than 16 registers
joins its domain's nearest larger region (``REGION_MIN_REGISTERS``), and one
of more than 800 is cut by height into equal pieces
(``REGION_MAX_REGISTERS``). Each gated region gets a clone of its gate, with
the same enable and test enable, placed at the centroid of the region's
registers and clocked from the tap. The ungated registers of a region get a
BUFx12 root buffer there (``ROOT_BUFFER``). A region is named by its tap,
``c`` for the centre and ``e2`` for the second tap east, so the ungated
control registers of region ``e2`` hang on ``clkroot_e2``. The builder then
makes the local trees below the gates and root buffers. Each SRAM's clock
pins go on the stream tree of the nearest region, and ``apb_clk`` keeps the
builder's own tree. The trunk, branch, split, spine and tap nets have double
width and spacing on M4 to M7 and are dont_touch, so neither the builder nor
the repairs buffer them (``CTS_REPAIR_CLOCK_NETS`` is 0).

The engines' registers sit one branch and the engine's own tree, about
270 ps at SS, below the spine centre. A local tree of the top built alone
below its tap ends about 130 ps below it. ``flow/pme_mesh/clock_pad.tcl``
(``CTS_BALANCE``) therefore pads every local tree to the engines' mean
register arrival at SS, read on global-route parasitics, with the engines'
own tree taken as the middle of their SS model's clock-tree path. Delay that
every tree lacks goes into one chain in front of the split, which all top
registers share, and the rest into a chain in front of each local root. The
pad is a BUFx4 taken as 26 ps (``PAD_BUFFER``, ``PAD_STEP_PS``), the stage
runs two rounds (``PAD_ROUNDS``) and leaves a tree within 6 ps of the target
alone (``PAD_TOLERANCE_PS``). A tree later than the engines delays the
engines instead, by a chain in front of their branch root. Last, a register
more than 30 ps earlier than its tree's mean, such as a lone register far
from the rest, gets pads of its own (``PAD_OUTLIER_PS``). Padding below the
split is clock path that two trees do not share, so it costs derate on the
paths between them.

On the release-1.0 placement (run pme_mesh-clock-1) the tap outputs fell
within 247 to 292 ps at SS and the local trees within 375.7 to 467.5 ps
before padding. The padding put 100 buffers in front of local roots, none
in the shared chain because the far west trees were the latest, and 41 in
front of lone early registers. Every local tree then sits at about 490 ps
at SS.

=============================================  ==========  ==========
global route, after repair (pme_mesh-clock-1)  SS          FF
=============================================  ==========  ==========
transition at the engines' clock pins (ps)     18.7-19.7   12.3-13.4
top registers, latest less earliest (ps)       63.4        40.2
core skew with the engines' registers (ps)     72.4        61.6
worst uncommon clock path, top to top (ps)     324.4       199.0
its derate loss (ps)                           30.5        18.4
=============================================  ==========  ==========

Of the 72.4 ps of core skew at SS, 64.1 ps is the release-1.0 engine's own
register window, which the engine's new tree brings to 33.5 ps (run
grid_engine-clock-1). The uncommon clock path misses the goal of about 200
ps. A pair of registers whose trees diverge at the split, such as the
ungated control registers of region ``e2`` and a gated tree across the
spine, carries the whole latency below the split, about 300 ps, as clock
path that the two do not share. Pairs within one tap region carry 150 to 220
ps. The far west trees are slow because their regions run the height of the
atom-store column (551 to 827 registers over about 200 um) and their taps
are 100 um of wire beyond a segment driver that is itself 100 um from the
split.

On the routed top of release 1.2 (run release-4, final database with the
flow's extraction, ``scripts/clock_figures.tcl``), against that of release
1.1 (run release-3):

=============================================  ===========  ===========  ===========  ===========
final top                                      SS, 1.2      FF, 1.2      SS, 1.1      FF, 1.1
=============================================  ===========  ===========  ===========  ===========
transition at the engines' clock pins (ps)     11.7-13.3    7.6-8.7      12.1-13.3    7.9-8.8
engines' clock pins (ps)                       263.4-273.4  172.8-181.0  263.8-269.1  173.1-177.4
top registers, latest less earliest (ps)       68.1         52.3         76.7         51.8
core skew with the engines' registers (ps)     68.1         56.7         76.7         51.8
worst uncommon clock path, top to top (ps)     372.8        226.9        371.8        225.1
its derate loss (ps)                           34.1         20.8         34.5         21.5
=============================================  ===========  ===========  ===========  ===========

Through the engines' late models their registers lie inside the top's
window at SS (534.5 to 578.7 ps, the top's 516.6 to 584.6 ps). At FF the
latest of them (373.1 ps, ``u_engine0``) come 4.4 ps after the latest top
register. Flat timing of the same run, with the engines' own netlists,
gives a core skew of 68.1 ps at SS and 56.6 ps at FF (release 1.1: 80.1
and 70.1 ps), within the limit of 100 ps and, at SS, under release 1.1's
goal of 70 ps. The earliest registers are on the reduce gate's clone
``w4_3`` (516.6 ps) and the latest on the grid gate's clone ``e2``, whose
500 registers spread over 59.4 ps up to 584.6 ps. No clock script changed
from release 1.1: the trees differ because the placement of the changed
RTL differs, and the cause of the lower skew was not looked into.

Release 1.0
~~~~~~~~~~~

In release 1.0 each level had one tree from the builder. In the partition
the builder moved the entry gate 55 um from the pin, and the routed
partition's registers spread over 58.7 ps (run grid_engine-signoff-6). At
the top, ``clk`` fed the engines' pins and the four clock gates, each gated
net got its own tree, and a balancing stage (``flow/pme_mesh/clock_balance.tcl``,
since removed) padded early leaves into an 80 ps window on global-route
parasitics. Flat timing put
every register of both levels at 477.8 to 571.8 ps at SS, with 94.0 ps of
core skew at SS and 78.2 ps at FF against the limit of 100 ps (run
flat-timing-6). Paths between gated trees, which split at the gates, lost
about 50 ps to the derates and made run pme_mesh-route-5 miss setup by
19.8 ps. The top's tree also reached the engines' pins with 98.5 ps of
transition at SS, while their models assumed an ideal edge, so paths out of
an engine came about 19 ps later flat than through the model (run
flat-timing-6). The Vt swap keeps 25 ps of setup on those paths
(``VT_SWAP_CROSSING_MARGIN_PS``), and it keeps that margin until flat
timing of a release-1.1 top agrees with the top's own timing within 5 ps.
The trees were replaced because the skew across the hierarchy left only
6 ps to its limit and the slow edge at the engines made their models wrong.

Cell list
---------

``scripts/approved_cells.py`` builds the approved list from the installed
kit at build time, into ``build/cells/``. It removes every cell with a
fractional drive (``xp`` in its name, except ``FILLERxp5``), the full adder,
half adder and majority cells, and every AOI or OAI gate whose branch digits
contain a 3. Every flow step uses the removed cells as dont-use. The flow also
keeps ``DFFHQx4`` (which has no scan twin), negative-edge and asynchronous
flops and latches out of synthesis and repair. The same script checks the
synthesized and placed netlists and exits non-zero on any cell off the list.
``--self-test`` shows it rejecting an ``INVxp33`` in a small netlist.

Checks
------

``make ci-flow`` builds grid_engine through global placement and then runs
``flow/check.tcl`` and ``scripts/check_floorplan.py`` on the database. The
first fails on an SDC line that matches nothing, any line of
``check_setup -verbose``, a macro that is not fixed, inside the core, on the
manufacturing grid and apart from the others, a turned macro, or a supply pin
or supply net that is not connected. The second holds the placed layout and
the level's settings in ``flow/LEVEL.mk`` to this document:

=========================  ==================================  ==========================
rule                       grid_engine                         pme_mesh
=========================  ==================================  ==========================
aspect ratio               1.5 within 0.1                      4:3 within 0.2
utilisation at placement   at most 51.8% (54% / 1.042)         rows at most 50%
pin sides and layers       south, M5, ``clk`` within 1 um      west and east on M4,
                           of the middle                       south on M5
macros                     four, two MY and two R0, flush      two SRAMs (MY, R180) flush
                           north                               west, four engines (R0, MX)
keep-out                   no row within 1 um of a macro       no row within 1 um of a macro
rows                       none under 14 um, a tap in each     a tap in each
channels                                                       at most 12 um between engines
scan                       four chains on clk                  three on clk, one on apb_clk
chain lengths              within one flop per clock           within one flop per clock
top routing layer          M6                                  M7
=========================  ==================================  ==========================

Both scripts show a failure on a bad input with ``--self-test``: the cell
check rejects an ``INVxp33``, and the floorplan check rejects a pin moved to
the north edge and a macro turned by 90 degrees.

pme_mesh integration guide
==========================

pme_mesh spreads the charges, dipoles and quadrupoles of up to 512 atoms onto
a 16 x 16 x 16 grid, streams that grid to the FFT unit, takes the potential
grid back and gathers the potential and its derivatives at every atom for the
force unit. It is delivered as one hard block on ASAP7 at 943 ps, the top
level ``pme_mesh`` with four copies of the hardened partition ``grid_engine``
and two atom-store SRAMs, on one supply. The arithmetic is in
:doc:`specification`, and the stream protocols and registers in
:doc:`interface`.

Every figure below names the run that made it. They are those of release
1.2: run release-4 built both levels from an empty build and signed off both
(SIGNOFF PASS), flat timing across the engine copies and the IR-drop sum of
the two levels passed on the same netlists and parasitics, and run
handoff-4 handed both levels off. The outline, pins, supply straps and
bumps are those of release 1.0 (runs grid_engine-signoff-6 and
pme_mesh-signoff-2), which releases 1.1 and 1.2 keep: release-4's signoff
runs read the same dies, and its check of the bump points against the
routed top passed.

Hand-off
--------

``make handoff`` collects the views of both levels into ``build/handoff/``.
It runs after ``make signoff``, because it hands off the parasitics of
signoff's runs together with the databases those runs judged.
It first checks that signoff's run of each level judged exactly the
``final.odb`` and ``final.gds`` in ``build/<level>/`` and left a SPEF for SS,
TT and FF, and that the partition's LEF and Liberty were written from its
final database and are the ones the top was built and signed off with. If
any of this does not hold, it stops with ``HANDOFF FAIL`` before it writes
either level's views, and ``make signoff`` must be run again.

Each level gets its own folder, ``build/handoff/grid_engine/`` and
``build/handoff/pme_mesh/``, with these files (``<level>`` is the level's
name):

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content and source
   * - ``<level>.gds``
     - layout from ``make gds``, with the kit's cells and, for
       ``pme_mesh``, the partition's GDS merged in
   * - ``<level>.odb``
     - routed database of the final stage, handed off in place of a DEF
   * - ``<level>.lef``, ``<level>_SS.lib``, ``<level>_TT.lib``,
       ``<level>_FF.lib``
     - abstract and timing models. The partition's are copied unchanged,
       because the top was closed with them. The top's are written from its
       final database by ``make abstract LEVEL=pme_mesh ABSTRACT_FROM=final``,
       which ``make handoff`` runs.
   * - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - parasitics from the extraction of the level's signoff run
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - one flat SDC for each mode, written by ``write_sdc``
   * - ``<level>.v``
     - netlist of the final database, without fill and tap cells
   * - ``<level>.pg.v``
     - the same netlist with the cells' VDD and VSS connections
   * - ``manifest.txt``
     - hash of every file, the database and signoff verdict it comes from,
       and the worst slacks of the read-back below

Beside the two folders, ``build/handoff/offlist.txt`` lists the instances
off the approved cell list for each level at synthesis, placement, clock-tree
synthesis, the final netlist and the final GDS (``make offlist``), and
``build/handoff/power.txt`` gives each level's standard-cell and macro power
at TT in the workload's full-load and idle windows (``make power-figures``,
on the netlists and TT parasitics of the signoff runs).

Our SDC files are Tcl. They pick the mode from ``SIGNOFF_MODE`` and set the
port budgets against the mean clock arrival of the layout through a procedure
of the sign-off tool, none of which an integrator has. For each mode the
hand-off therefore loads the final database with the three corners and the
signoff SPEF, reads that mode's constraint files and writes them back with
``write_sdc`` as plain commands, with every number and reference pin
resolved. In the partition's shift mode ``scan_en`` is high and such a
session finds no rising ``clk`` edge at the registers behind the clock gate,
so those port budgets come out against the clock edge, without a reference
pin.

Every mode's SDC is then read back with the netlist, the TT SPEF and the TT
models in OpenSTA, as the chip will read them. An object that the SPEF or
the SDC names and the netlist lacks fails the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - value
     - run
   * - instances off the approved list, every netlist and GDS of both
       levels
     - 0
     - handoff-4
   * - ``grid_engine`` read back at TT, worst setup and hold slack, func
       (shift)
     - +129.5 and +16.6 ps (+6,876.0 and +55.7 ps)
     - handoff-4
   * - ``pme_mesh`` read back at TT, worst setup and hold slack, func
       (shift)
     - +129.8 and +15.6 ps (+463.8 and +23.1 ps)
     - handoff-4

ASAP7 has one set of RC rules, so the three SPEF files of a level carry the
same parasitics. The corners differ only in the cells' Liberty.

Ports
-----

Every output comes from a register. Every stream and APB input is
registered right behind its input buffer, except ``result_ready`` and
``grid_out_ready``, which select the entry of a two-entry output stage.
``atom_in_valid`` and ``grid_in_valid`` also drive their ready register
through a gate or two, and ``grid_out_ready`` also closes the ``grid_in``
stale window on the edge of the last ``grid_out`` beat.

.. list-table::
   :header-rows: 1
   :widths: 14 36 10 20 20

   * - interface
     - ports
     - clock
     - chip's share, in and out
     - pins
   * - atom input
     - in ``atom_in_valid``, ``atom_in_data[127:0]``, ``atom_in_last``;
       out ``atom_in_ready``
     - ``clk``
     - 425 ps (45%)
     - west, M4
   * - result stream
     - in ``result_ready``; out ``result_valid``, ``result_data[127:0]``,
       ``result_last``
     - ``clk``
     - 470 ps (50%)
     - west, M4
   * - grid out
     - in ``grid_out_ready``; out ``grid_out_valid``,
       ``grid_out_data[127:0]``, ``grid_out_last``
     - ``clk``
     - 375 ps (40%)
     - east, M4
   * - grid in
     - in ``grid_in_valid``, ``grid_in_data[127:0]``, ``grid_in_last``;
       out ``grid_in_ready``
     - ``clk``
     - 375 ps (40%)
     - east, M4
   * - APB
     - in ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_pwdata[31:0]``; out ``apb_prdata[31:0]``,
       ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``
     - 3.5 ns (35%)
     - south, M5
   * - clocks and resets
     - in ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``
     -
     - see Resets
     - south, M5
   * - scan
     - in ``scan_en``, ``scan_in[18:0]``; out ``scan_out[18:0]``
     - ``clk``
     - 20%: 188.6 ps in func, 2.0 ns in shift
     - south, M5
   * - scan
     - in ``scan_in[19]``; out ``scan_out[19]``
     - ``apb_clk``
     - 20%: 2.0 ns
     - south, M5

A share is the part of the clock period that the chip takes outside the
block. An input must reach its pin at most the share after the clock edge,
and an output is at its pin at the latest the period less the share after the
edge. Both count from the mean clock arrival at the block's own registers of
that clock, which is given under Clocks. The minimum is zero on every port,
so an input must not change before that mean arrival, and an output may
change at any time after it. The stream and APB shares are fixed in
``signoff/pme_mesh.limits.toml``, the scan shares in
``signoff/pme_mesh.toml``, which also holds every port to at least 375 ps in
shift. The stream ports keep their shares in ns in shift, against the 10 ns
period.

Timing assumes a ``BUFx4_ASAP7_75t_R`` driving every input, the clocks
included, and 10 fF on every output. The timing models leave that driver out
(see Abstract and timing models).

Resets
------

Both resets are active low and asynchronous to their clocks. Each enters one
two-stage synchroniser. No scan flip-flop of the kit has an asynchronous
reset, so every flip-flop resets synchronously. The synchroniser samples the
assertion too, which means both clocks must run while a reset is low, and the
block's outputs are undefined until they have.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 62

   * - reset
     - clock
     - least time low
     - effect
   * - ``rst_n``
     - ``clk``
     - 40 ns and four ``apb_clk`` periods
     - The sequencer goes to ``CLEAR``, every stream and pipeline empties,
       and the run in progress and any run command not yet taken are
       discarded. The APB registers keep their values.
   * - ``apb_rst_n``
     - ``apb_clk``
     - three ``apb_clk`` periods
     - The registers return to their reset values and a pending run command
       is cleared. A run already taken goes on with its own copy of the
       configuration.

The core reset goes from its synchroniser through two more register stages
to every flip-flop of the top. Toward the engines it passes one register
stage at the top, each engine's ``rst_n`` pin and one register inside, also
two stages. Every level therefore leaves reset on the fourth rising edge of ``clk`` after ``rst_n`` rises, and
the streams' ready and valid outputs are low from the fifth rising edge after
``rst_n`` falls. Every clock gate is held open while the core reset is
asserted. After reset the block clears its grid (128 cycles) and waits in
``IDLE``.

The four periods come from the APB side. The core's reset state is
synchronised into the APB domain, where a pulse must span two ``apb_clk``
edges and one more period for the registers to act, with one period added
for the phase of the two clocks. At 10 ns that is 40 ns. After an APB reset
the core ignores run commands for 48 ``clk`` cycles. A command written in the
first transfers after the reset is taken when that hold ends.

At power-up both resets must be asserted, each for its least time with its
clock running. The SDC bounds each reset path to the first synchroniser stage
by 943 ps and checks no hold on it.

A reset of the block alone can leave a stream's frame open. The next run's
framing check catches an open input frame. An output frame cut short must be
caught by the neighbour's own framing check, and the host must then abort
that next run (see :doc:`specification`). Two cases are not caught at all.
One is a block-only reset after atom ``n`` followed by an ``ATOM_COUNT``
equal to the atoms the sender has left, which resetting the atom sender with
the block avoids. The other is a stale ``grid_in`` frame cut short by a reset
of the FFT unit. The block discards the FFT unit's next frame through its
last flag too, so a run waiting in ``WAIT`` loses its potential grid and
stays there until it is aborted. ``STATUS.STALE_GRID`` set while ``STATE``
stays at ``WAIT`` is the sign.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 22 30

   * - clock
     - period in func
     - period in shift
     - uncertainty, setup and hold
     - drives
   * - ``clk``
     - 943 ps
     - 10 ns
     - 30 ps and 8 ps
     - everything but the APB side
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - 30 ps and 8 ps
     - the APB registers and their synchronisers

The two clocks are asynchronous. ``apb_clk`` is timed at 10 ns and must not
run faster. Every path between them ends on a two-stage synchroniser or on
data that a synchronised toggle qualifies. The SDC bounds each such path by
943 ps, ignoring clock latency, and checks no hold between the clocks.

Both clock pins are on the south edge on M5, in the channel between
``u_engine2`` and ``u_engine3`` (pin places under Outline). In release 1.0
one tree from ``clk`` feeds the four engines' clock pins and the top's four
integrated clock gates, and each engine has its own tree below a clock gate
at its clock entry. Release 1.1 builds both levels' clocks anew (see
:doc:`floorplan`). At the top a trunk runs up the channel to the centre of
the spine and feeds four equal branches to the engines' clock pins and a
fishbone along the spine, where each clock gate is cloned into every region
that holds its registers. In each engine the clock gate stands at the clock
pin, and a short trunk leads to one balanced tree. Every clock gate is open
while ``scan_en`` is high.

Insertion delay of release 1.2, in ps (run release-4: flat timing across
the engine copies on both signoff runs' netlists and extraction, and the
top's signoff run):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - SS
     - FF
     - from
   * - ``clk`` to the top's own registers, mean of early and late
     - 508.1
     - 314.9
     - flat timing
   * - ``clk`` to every register of both levels, late, least to most
     - 516.6 to 584.6
     - 316.4 to 373.0
     - flat timing
   * - core skew across the hierarchy (limit 100)
     - 68.1
     - 56.6
     - flat timing
   * - port registers, worst from the mean (limit 47.15)
     - 31.6
     -
     - signoff
   * - ``apb_clk`` to its registers, mean of early and late
     - 183.3
     - 116.5
     - flat timing
   * - ``grid_engine`` clock pin to its registers, the late model's
       clock-tree path, least to most
     - 271.2 to 305.3
     - 163.0 to 192.1
     - late models

The mean to the top's own registers is the reference of the port shares. The
engines' registers are not in it, and on average they see the clock later,
through their own trees. The worst clock slew at the top's registers in its
signoff run is 45.8 ps (limit 60).

On the routed top of release 1.2, with the flow's extraction and the
engines' late models (``scripts/clock_figures.tcl``, run release-4), the
top's registers see ``clk`` 516.6 to 584.6 ps after the pin at SS and 316.4
to 368.7 ps at FF, and the engines' registers 534.5 to 578.7 ps and 335.8 to
373.1 ps, with their pins at 263.4 to 273.4 ps and 172.8 to 181.0 ps. The
engines' models are written at 13, 10 and 8.5 ps of clock transition at
SS, TT and FF; their pins see 11.7 to 13.3 ps at SS and 7.6 to 8.7 ps at
FF.

Outline and layers
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - figure
     - value
     - run
   * - die
     - 415.152 x 302.13 um
     - pme_mesh-signoff-2
   * - core
     - 412.992 x 299.97 um, 1.08 um from each die edge
     - pme_mesh-signoff-2
   * - ``grid_engine``, each of four
     - die 163.728 x 109.89 um, core 161.568 x 107.73 um
     - grid_engine-signoff-6
   * - engine places, lower left corners
     - ``u_engine0`` (54.432, 191.160) um, ``u_engine1`` (230.160, 191.160)
       um, both N; ``u_engine2`` (54.432, 1.080) um, ``u_engine3``
       (230.160, 1.080) um, both FS
     - pme_mesh-signoff-2
   * - west edge
     - 262 pins on M4 at 0.288 um pitch, y = 113.340 to 188.508 um
     - pme_mesh-signoff-2
   * - east edge
     - 262 pins on M4 at 0.288 um pitch, y = 113.340 to 188.508 um
     - pme_mesh-signoff-2
   * - south edge
     - 126 pins on M5 at 0.096 um pitch, x = 218.124 to 230.124 um
     - pme_mesh-signoff-2
   * - ``clk`` pin
     - south edge, x = 218.124 um, M5
     - pme_mesh-signoff-2
   * - ``apb_clk`` pin
     - south edge, x = 218.316 um, M5
     - pme_mesh-signoff-2
   * - M7 supply straps
     - VSS and VDD pairs at 5.168 um pitch
     - pme_mesh-signoff-2

Pin places are the pins' centres, and the north edge has no pins. Each pin is
0.288 um deep from the die edge and 0.024 um wide. On the west edge the pins
run from south to north in the order ``atom_in_valid``, ``atom_in_ready``,
``atom_in_last``, ``atom_in_data`` from bit 0, then the result stream in the
same order. The east edge has ``grid_out`` and then ``grid_in`` in that order.
The south edge runs from west to east through ``clk``, ``rst_n``, ``apb_clk``,
``apb_rst_n``, the APB ports, ``scan_en``, ``scan_in`` and ``scan_out``. The
routed database ``pme_mesh.odb`` is the reference for every pin.

Signals route on M2 to M7 at the top and on M2 to M6 inside the engines. M7
also carries the top's VSS and VDD straps in pairs. M8 and M9 carry only the
supply grid, straps 2.0 um wide that alternate between VSS and VDD every
2.5 um, so the chip must route nothing over the block.

Power
-----

The block has one supply domain, VDD and VSS, always on. The kit's corners
put VDD at 0.63 V (SS), 0.70 V (TT) and 0.77 V (FF).

.. list-table::
   :header-rows: 1
   :widths: 10 10 56 24

   * - pin
     - layer
     - shape
     - run
   * - ``VDD``
     - M9
     - 82 straps 2.0 um wide, centres at x = 8.58 + 5k um (k = 0 to 81),
       y = 1.071 to 301.059 um
     - pme_mesh-signoff-2
   * - ``VSS``
     - M9
     - 82 straps 2.0 um wide, centres at x = 6.08 + 5k um (k = 0 to 81),
       y = 1.071 to 301.059 um
     - pme_mesh-signoff-2

Bumps
~~~~~

The static IR-drop run feeds the M9 straps from bumps. We assume one VDD bump
and one VSS bump every 50 um in x and in y, each a 16 um square pad that
joins every M9 strap of its net beneath it. ``scripts/bump_sources.py`` turns
that into feed points (2 um squares one strap width apart along those straps)
and writes them into ``signoff/pme_mesh.toml``.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - figure
     - value
     - run
   * - VDD bump centres
     - x = 8.58 + 50i um (i = 0 to 8), y = 26.07 + 50j um (j = 0 to 5)
     - pme_mesh-signoff-2
   * - VSS bump centres
     - x = 6.08 + 50i um, y as for VDD
     - pme_mesh-signoff-2
   * - bumps, feed points
     - 54 and 1,248 for each net
     - pme_mesh-signoff-2

The model puts each VSS pad 2.5 um from a VDD pad, which a real bump map
can't do. A chip map of the same density that staggers the two nets has not
been run. The chip must give the block at least that density of bumps on
both nets, or the figures below do not hold.

IR drop
~~~~~~~

Each rail may drop 2% of the supply from the bumps to the cells, at the
workload's power at TT. The partition takes 0.5% of it and the top the other
1.5% (``ir_drop_pct`` in the two limits files), and ``make ir-sum`` adds the
two levels' figures per rail against 2% (it passes in run release-4).

.. list-table::
   :header-rows: 1
   :widths: 10 22 26 18 24

   * - rail
     - grid_engine (0.5%)
     - pme_mesh (1.5%)
     - sum (2%)
     - runs
   * - VDD
     - 0.445%
     - 1.300% (9.10 mV)
     - 1.745%
     - release-4
   * - VSS
     - 0.457%
     - 1.345% (9.41 mV)
     - 1.802%
     - release-4

The drop of the chip's package and bumps comes on top of these.

Power figures
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure, TT, func mode
     - value
     - run
   * - top on the bench's workload, the engines as blocks
     - 280.8 mW
     - release-4
   * - each ``grid_engine`` on the workload
     - 58.9 mW
     - release-4

``make power-figures`` (part of ``make handoff``) takes both levels'
netlists with their TT parasitics and the activity of the workload run in
its full-load window (3,192.5 to 9,710.5 ns) and its idle window, 2,100
cycles with the clock running and no atoms (39,634.4 to 41,614.1 ns). In mW
(run handoff-4):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - cells, load
     - macros, load
     - cells, idle
     - macros, idle
   * - top's own logic
     - 78.5
     - 6.0 + 12.0
     - 3.73
     - 0.26 + 12.0
   * - each ``grid_engine``
     - 54.3 to 55.5
     - 23.4 + 12.0
     - 0.11
     - 0.52 + 12.0
   * - whole block
     - 298.6
     - 99.4 + 60.0
     - 4.17
     - 2.32 + 60.0

Macro power is given twice: as the macros' Liberty views compute it from the
activity on their pins, and as the value that the signoff limits state for
each instance (6.0 mW for an atom-store SRAM, 3.0 mW for a register file),
which signoff adds and which does not follow the window. Neither comes from a
characterised layout. Idle standard-cell power is 1.40% of full load for the
whole block, 4.75% for the top's own logic and 0.20% for an engine, whose
clock gate is closed when it has no work (limit 15%).

Abstract and timing models
--------------------------

Each level has a LEF abstract and Liberty models for SS, TT and FF, written
by ``flow/abstract.tcl`` and ``flow/model_sides.py`` from the level's final
database and its extracted parasitics. The top is placed from the
partition's views, and the chip is meant to use the top's views the same
way.

* The LEF obstructs every layer that the level uses, over the block. The
  outline is the LEF's ``SIZE``. The Liberty's ``area`` counts cells and
  macros only (9,054 um2 for ``grid_engine`` against a die of 17,992 um2, run
  release-4).
* Each Liberty holds one corner. Its clock pin carries the level's insertion
  delay as ``min_clock_tree_path`` and ``max_clock_tree_path``, and the
  level above balances its own registers against it, as the top does for
  the four engines.
* The models are written without input drivers, so the chip's own driver on
  each input counts in full. The data inputs are characterised over a range
  of transitions and the clock pins at one stated transition, described
  below.
* The models hold the port arcs only. Slack at the chip with them leaves out
  every path inside the block. Flat timing across both levels is a run of its
  own (``make flat-timing``). On release-4's netlists and parasitics it
  passes in func and shift mode at SS and FF.
* The port shares count from the mean clock arrival at the level's own
  registers. In a flat session that mean would take in the engines'
  registers and move later, so ``make flat-timing`` cuts the clock at the
  engines' pins while the constraints are read. A flat run at the chip
  should time these ports against the neighbours' registers and not against
  the block's shares.

Late and early models
~~~~~~~~~~~~~~~~~~~~~

From release 1.1 each corner has three model files:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - file
     - clock-to-output and clock-tree arcs
     - read by
   * - ``<level>_<corner>_late.lib``
     - the longest path, under the level's late derate
     - the level above, with ``read_liberty -max``
   * - ``<level>_<corner>_early.lib``
     - the shortest path, under the level's early derate
     - the level above, with ``read_liberty -min``
   * - ``<level>_<corner>.lib``
     - a copy of the late model at SS and TT and of the early one at FF
     - signoff and any tool that takes one view a corner

Both models carry the same checks, setup under the late derate and hold
under the early one. Each check is a table over the data pin's transition
(10, 60, 150, 300 and 500 ps, ``MODEL_INPUT_SLEWS`` in the ``Makefile``) at
the one clock-pin transition of the model. STA interpolates between these
points and extrapolates linearly above 500 ps. Against models written at
30, 100, 225 and 400 ps the tables are within 1.1 ps at SS (run
edge-agreement-1). The clock-to-output arcs are tabled against the output
load and do not depend on the data transition. ``make handoff`` hands off
all three files of each corner.

The models already hold the level's own derates, so the level above must not
derate their arcs a second time. ``constraints/pme_mesh.sdc`` sets a derate of
1.0 on the engine instances, and a chip that reads the top's models must do
the same on the top's instance.

How the late and early figures are taken
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each corner's models come from one session (``flow/write_model.sh``, which
runs ``flow/abstract.tcl`` and then ``flow/model_sides.py``). The session
writes the nominal models first, then times every arc again with and
without the SDC's derates.

* The inputs are timed as ``write_timing_model`` times them. It drives each
  input from an input delay with no clock, so an exception from one of the
  SDC's clocks, such as the top's bounds between ``clk`` and ``apb_clk``,
  does not touch its paths. The session leaves the SDC's input delays out
  and drives every input from a virtual clock of its own, whose period
  divides those of all clocks. A figure belongs to an input and the clock
  of its check, as the model's arcs do.
* ``flow/model_sides.py`` compares each nominal check of the models with
  the session's figure. An input whose figures differ by more than 0.5 ps
  is searched again, on its own, in a second session, because the search
  over all inputs keeps four paths an endpoint and can miss an input's
  worst path there. The comparison then runs again on both sessions'
  figures, and any difference left stops the models.
* At a level with hardened blocks, ``write_timing_model`` picks the latest
  register behind a block's clock pin by the pin's arrival plus the block's
  own tree, but writes the pin's arrival alone. The top's
  ``max_clock_tree_path`` then lay below its ``min_clock_tree_path``. There
  the clock-tree arcs are the session's figures, with each block's pin
  counted with its model's own clock-tree arc (late model for the max
  analysis, early for the min, as the level reads them). A level without
  hardened blocks keeps ``write_timing_model``'s arcs, checked against the
  session.

Signoff reads one model a corner, the late one at SS and TT, where setup
binds, and the early one at FF, where hold binds. Hold at SS and TT and
setup at FF through the engines' outputs are then read with the other
model's clock-to-output arcs, and only flat timing judges them.

The clock edge
~~~~~~~~~~~~~~

A model is written at one transition at its clock pins
(``MODEL_CLOCK_SLEW_SS``, ``_TT`` and ``_FF`` in the level's settings file),
and every arc holds for that transition only. A slower edge delays the
level's whole tree, so the outputs come later than the model says and the
inputs must be held longer after the edge than its hold checks state. The
level above must therefore give each clock pin the transition of the model.

* ``grid_engine``'s models are written at 13, 10 and 8.5 ps at SS, TT and
  FF (``flow/grid_engine.mk``), the transition that the top's trunk gave the
  engines' ``clk`` pins at global route in run pme_mesh-clock-2, where the
  engine's pin drives only its entry gate. The top's trunk must give the
  engines' pins these transitions in the routed top: in release-4 they see
  11.7 to 13.3 ps at SS and 7.6 to 8.7 ps at FF. Run pme_mesh-clock-1
  measured 19.5 ps at SS on the release-1.0 engine, whose pin had a larger
  load.
* The top's models are written at 20, 13.5 and 10 ps at SS, TT and FF
  (``flow/pme_mesh.mk``), and the chip must give the ``clk`` pin this edge.
  It is the transition that the SDC's driver, ``BUFx4_ASAP7_75t_R``, gives
  the pin's load, the first BUFx24 of the trunk (20.0, 13.5 and 10.2 ps on
  the database of run pme_mesh-clock-2). The same setting is used for
  ``apb_clk``, whose pin also drives one buffer beside it (``clkport_apb``),
  and the driver gives that pin 16.0 ps at SS.

With a model written at the transition that its pin sees, the top's own
timing agreed with flat timing within 2.7 ps on paths into and out of each
engine, in setup at SS and hold at FF (run edge-agreement-1, on release
1.0's layouts). On release 1.1's layouts it agrees within 2.1 ps (run
edge-agreement-2), and on release 1.2's within 2.9 ps (``make
edge-agreement`` on the build of run release-4). The Vt swap of both
releases still keeps 25 ps of setup on every path out of an engine
(``VT_SWAP_CROSSING_MARGIN_PS``); no layout without that margin has been
signed off.

Models of release 1.0
~~~~~~~~~~~~~~~~~~~~~

Release 1.0's models (run handoff-2) were one Liberty a corner, written at
nominal delay from an ideal edge at the clock pin, with single-valued setup,
hold and clock-tree arcs. Flat timing read the paths out of an engine about
19 ps later than the top's own timing did through them (run flat-timing-6).
Releases 1.1 and 1.2 replace them with the late and early models above, and
a chip that holds release 1.0's views should take release 1.2's.

Macros
~~~~~~

The register files (``fakeregfile_128x64``, four in each engine) and the
atom-store SRAMs (``fakeram7_256x256``, two at the top) have typical views
only. Both levels derate their cells by 10% early and late, against 5% for
everything else, so every slack through them is an estimate at SS and FF.
Because every port is registered, the models' port arcs do not pass through
them, but paths inside the levels do.

Scan
----

The block has 20 scan chains. Every flip-flop is a scan flop (``SDFH``), and
each chain is stitched by location within one clock, so no chain crosses
between clocks and none needs a lockup latch. ``SDFH`` has only an inverted
output, so the data inverts at every stage. The scan-shift check of the final
netlists traces every chain with its length and inversion.

.. list-table::
   :header-rows: 1
   :widths: 14 26 18 20 22

   * - chains
     - clock
     - owner
     - flops a chain
     - run
   * - 0 to 3
     - ``clk``, gated in the engine
     - ``u_engine0``
     - 1,696 or 1,697
     - release-4
   * - 4 to 7
     - ``clk``, gated in the engine
     - ``u_engine1``
     - 1,696 or 1,697
     - release-4
   * - 8 to 11
     - ``clk``, gated in the engine
     - ``u_engine2``
     - 1,696 or 1,697
     - release-4
   * - 12 to 15
     - ``clk``, gated in the engine
     - ``u_engine3``
     - 1,696 or 1,697
     - release-4
   * - 16 to 18
     - ``clk``
     - top
     - 4,669, 4,670, 4,670
     - release-4
   * - 19
     - ``apb_clk``
     - top
     - 677
     - release-4

An engine's 6,785 flops are cut into four chains of equal count, so its
chains differ by one flop at most. ``scan_in[4k]`` to ``scan_in[4k + 3]``
and the matching ``scan_out`` are wired to the scan pins of ``u_engine<k>``
with no top register between. The longest chain is 4,670 flops, so a load
takes 46.7 us at 10 ns. ``make scan-shift`` shifted a pattern through all
20 chains of the final netlists of run release-4 with no failure.

In shift (``SIGNOFF_MODE=shift``) ``scan_en`` is held high, every clock gate
is open, and ``clk`` and ``apb_clk`` both run at 10 ns. Each chain shifts on
its own clock, so the phase between the two clocks does not matter. In func
``scan_en`` is held low and must stay low. Both signed-off modes hold
``scan_en`` constant by case analysis, so no signed-off view and no SDC of
the hand-off times its switch between the last shift and the capture edge.
Only the flow's own mode checks it, from placement to routing, which bounds
every path from ``scan_en`` by 10 ns. The test program must therefore allow
at least 10 ns between a change of ``scan_en`` and the next capture edge.
Capture runs in the functional mode, and no separate capture mode is
constrained.

Limits of the hand-off
----------------------

Both levels are signed off. Run release-4 signed off the partition and the
top built on it (SIGNOFF PASS, 28 and 29 checks passed), and flat timing
across both passes on the same netlists and parasitics.
``signoff/pending`` is empty, so no check passed under an open item. The
views that run handoff-4 collected are those of these two signoff runs.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure, ``grid_engine``
     - value
     - run
   * - worst setup slack, SS
     - +13.5 ps
     - release-4
   * - worst hold slack, FF (SS: +17.1 ps)
     - +9.9 ps
     - release-4
   * - clock skew
     - 31.8 ps
     - release-4
   * - port skew
     - 11.6 ps
     - release-4

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure, ``pme_mesh``
     - value
     - run
   * - worst setup slack, SS
     - +1.8 ps
     - release-4
   * - worst hold slack, FF (SS: +26.3 ps)
     - +7.3 ps
     - release-4
   * - clock skew
     - 63.2 ps
     - release-4
   * - port skew, SS (limit 47.15 ps)
     - 31.6 ps
     - release-4
   * - worst slew, SS (limit 320 ps)
     - 317.2 ps
     - release-4

The hand-off has these limits.

* Register files and SRAMs have typical views only, so every slack through
  them is an estimate, and their power is assumed.
* The top's LEF and Liberty are written only by ``make handoff`` (run
  handoff-4 wrote them from the top of release-4). No check compares their
  arcs with the routed top beyond the models' own self-check against the
  session that writes them.
* The timing models hold for the clock transition they are written at (see
  The clock edge). The chip must give ``clk`` an edge of 20, 13.5 and 10 ps
  at SS, TT and FF at the pin, or allow margin on setup at the receivers of
  the block's outputs and on hold at the block's inputs.
* The top's setup margin is small: +1.8 ps at SS, and the worst slew at SS
  is 317.2 ps against the limit of 320 ps.
* The bump model is the one above, not the chip's map.

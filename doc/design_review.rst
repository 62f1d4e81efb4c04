Design review
=============

Before design work, concrete cases were worked through the plan of the block
and its requirements, and a second round of cases came from a later reading
of both. Each row gives the failing case,
its severity, what the design does about it, and the test or run that covers
it. Runs named ``test=...`` are testbench runs (``tb/``), and the others are
flow or model runs recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Gather formed 20 weight products per point and multiplied each by the
       potential, about 45,000 cells of multipliers per partition against a
       plan of 26,000.
     - high
     - The weight-product tree is factored by dimension. Spread forms the yz
       weights and ten row products once a row and a ten-term tree per point.
       Gather sums phi times the x weight along the row and multiplies the
       four row sums by the row's yz weights at the row's end. The rounding
       points are stated in the specification and the model follows them.
     - ``model/check_factored.py`` (factored against the direct per-point
       sum, wrapping windows included). First synthesis of grid_engine,
       cells by module (``runs/``).
   * - DR-2
     - Transform lanes sized for spread miss gather's back-transform: a full
       3 x 3 box needs 145 products per atom, 73 cycles on two lanes.
     - high
     - Box in the usual MD triangular form, so gather needs 6 + 20 + 50 = 76
       products (the plan counted 82), on three lanes in 36 cycles.
     - ``test=workload``: gather cycles per atom at the result port with a
       triclinic box (``FIGURE gather_cycles_per_atom``).
   * - DR-3
     - The configuration was read again at every step, so an APB write or an
       APB reset during a run changed the atom count or box in mid-run.
     - high
     - One copy of the whole configuration per run, taken from a snapshot at
       the run command and held until the run's final clear. Atom count
       resets to 512.
     - ``test=config_change``: every configuration word rewritten and
       ``apb_rst_n`` held across each step boundary during a run.
   * - DR-4
     - Unload zeroed the grid behind its reads, and a ready that reached the
       read pipeline three registers late lost beats on a stall.
     - medium
     - No zero behind the reads. Unload is paced by credits from an east-end
       buffer that covers the round trip to the farthest engine.
     - ``test=backpressure``: grid_out_ready dropped at random, every beat
       once and in order.
   * - DR-5
     - Registered ready inputs made the force unit take a beat twice or the
       block send every other cycle.
     - high
     - Outputs come from registers. ``result_ready`` and ``grid_out_ready``
       drive the select of a two-entry output stage directly.
     - ``test=backpressure`` (random and long-low ready), ``test=workload``
       (unload in 1,024 cycles and a result in 5 with ready high).
   * - DR-6
     - With synchronous resets and the clock gates closed, engine flops never
       saw reset. Levels left reset on different edges, so the clear pass
       could be missed.
     - high
     - Reset forces every clock gate open. One synchroniser a domain and four
       register stages to every level. Sequencer commands are levels. Minimum
       reset lengths are derived in the specification.
     - ``test=min_reset`` and ``test=core_reset``. The four-state Icarus run
       of the reset sequence (``make xcheck``).
   * - DR-7
     - Without a framing flag, a core reset after beat 0 of an atom split every
       later atom across two records.
     - medium
     - Last flags on all four streams. A disagreeing flag fails the run,
       drains the stream to its next last beat and clears the grid.
     - ``test=framing`` and ``test=core_reset``.
   * - DR-8
     - The partition was sized at 0.12 um2 a cell, which leaves 68 to 75%
       utilisation after routing instead of 52%.
     - medium
     - Partition sized from the register count and x1 gate areas, then
       from the first scan-inserted synthesis, and at last from its routed
       cells and register files (P-1).
     - grid_engine synthesis area by cell type, and the floorplan check on
       the placed partition (``scripts/check_floorplan.py``).
   * - DR-9
     - A 43 um spine with both SRAMs in it left no room for their read
       registers and more crossing nets than tracks.
     - high
     - The SRAMs moved out of the spine (see R2-4). Unload beats of the west
       engines merge before the centre and partials are added in pairs beside
       the engines.
     - Global route of the top floorplan (``runs/``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - In gather, ``result_ready`` low for 200 cycles while the engines go on
       at one atom in 36 cycles overwrote waiting partial sums.
     - high
     - A gather packet is issued only when the result buffer has a slot for
       that atom, counting every atom between packet issue and the result
       port. Four slots keep the full rate.
     - ``test=backpressure``, third run: ``result_ready`` low for 800
       cycles in gather, every result once and in order.
   * - R2-2
     - After a reset of the block alone, a sender that was not reset went on
       with atom 100 of the old run, which the new run took as its atom 0.
     - high
     - ``atom_in_last`` marks beat 1 of the run's last atom. The old stream's
       last flag then disagrees with the new run's count, so that run fails,
       the stream is drained to its last beat and the next run starts clean.
     - ``test=core_reset`` with the atom sender not reset.
   * - R2-3
     - A reset of the FFT unit alone during load made the block wait for a
       second potential grid that never came.
     - high
     - A framing error on ``grid_in`` fails the run: the stream is drained to
       its next last beat and the block goes through CLEAR to IDLE with the
       failure in STATUS. ``CTRL.ABORT`` ends a run from any step.
     - ``test=framing`` (FFT resend from beat 0 during load) and
       ``test=abort``.
   * - R2-4
     - The atom-store SRAMs were to be turned by 90 degrees, which a FinFET
       bit cell does not allow.
     - high
     - Both atom-store macros are placed in R0, MX, MY or R180 only, in a
       column west of the engines with their read registers in a channel
       facing their pins (:doc:`floorplan`).
     - ``scripts/check_floorplan.py`` (macro orientation) on the placed top.

Review of the run-control changes
---------------------------------

The framing, abort, result reservation and crossing rules that the design
added were worked through in the same way. The cases that held are below.
The specification was changed for each fixed one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - After an abort in LOAD, the FFT unit's remaining potential beats, or a
       later potential grid, were taken by the next run as its own.
     - high
     - ``grid_in`` beats offered before the run's last ``grid_out`` beat are
       stale and are discarded through their last flag, with
       ``STATUS.STALE_GRID``. An output frame cut by an abort stays open in
       the neighbour, which its own framing check must catch. This is
       written in the specification as a limit of the ports.
     - ``test=abort`` and ``test=framing``.
   * - R3-2
     - An APB reset alone after a run returned the request toggle to zero
       while the acknowledge stayed one, so the core saw a run command.
     - high
     - While a side is in reset its toggles follow the other side's, and the
       core ignores commands for a while after the APB reset ends.
     - ``test=apb_reset``, ``test=min_reset`` (resets swept across a run
       command).
   * - R3-3
     - An abort going straight to CLEAR while an accumulate write was in
       flight left a non-zero word behind the clear.
     - high
     - The engines cancel every in-flight write when ``ctl_phase`` changes.
     - ``test=abort`` followed by a run checked against the model.
   * - R3-4
     - A block-only reset, followed by an atom count equal to the atoms that
       the sender has left, is not caught by the last flag.
     - medium
     - None. It needs a first-beat flag or run tag on ``atom_in``, a port the
       plan does not have. The specification states the case.
     - Not covered. Listed as open.
   * - R3-5
     - A STATUS read right after a run command could still show the last
       run's DONE.
     - medium
     - A run command clears the completion and error bits in the APB domain
       at once.
     - ``test=registers`` and ``test=config_change``.
   * - R3-6
     - A drain waiting for a last flag that never comes showed no state and
       no error.
     - medium
     - The error bits are set when the error is found, ``STATE`` reads 7
       (``DRAIN``) and ``CTRL.ABORT`` ends a drain.
     - ``test=framing``.
   * - R3-7
     - A second run command while one was pending took a new snapshot, which
       could change while the core copied it.
     - medium
     - The snapshot is taken only when no command is pending.
     - ``test=config_change``.

Review of the first full pass
-----------------------------

The first pass through both levels to signoff (runs grid_engine-signoff-4
and pme_mesh-route-4) was read against the targets. Each finding below was
traced to its cause before the second pass.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P-1
     - The partition used 45.7% of its core after routing against the
       planned 52%, because its outline assumed 20% growth from placement
       to routing and the flow grew it by 4.2%.
     - medium
     - The core was sized from the routed area of run grid_engine-route-3
       to 52%, 3:2, with the register files flush north and the pins on the
       spine edge. The straps keep their pitch.
     - grid_engine-signoff-6 (52.5%, die 17,992 um2 against the goal,
       SIGNOFF PASS). ``scripts/level_figures.py`` fails a routed partition
       outside 50 to 54% (``--inject`` widens the core).
   * - P-2
     - The top's outline was sized for the first partition.
     - low
     - The top's floorplan derives its outline from the partition's LEF with
       the 12 um channels, the SRAM column and the 80 um spine, and the M7
       pair pitch from the engines' centres (5.168 um).
     - ``scripts/check_floorplan.py`` on the placed top (aspect 1.37,
       channels 12.0 um), run pme_mesh-route-5.
   * - P-3
     - The gated trees of the top, balanced only by delay buffers at their
       roots and then leaf by leaf on placement parasitics, put the top's
       registers over 109 ps at SS on the routed top. That spread set the
       core skew across the hierarchy, the port skew at ``atom_in_ready``
       and the hold miss at the south SRAM, whose clock came 106 ps after the
       registers that feed it.
     - high
     - The balance is judged on global-route parasitics, registers are
       never left alone or one stage below their leaf, and each SRAM branch
       has its own driver from a tree net early enough to be delayed into
       the window (floorplan document, clock trees).
     - Run pme_mesh-route-5: signoff's ``clocks`` group passes (port skew
       22.6 ps at SS, was 75.5). Core skew across the hierarchy still fails
       in flat-timing-5 (141.0 ps at SS): see S-4.
   * - P-4
     - Setup missed by 1.1 ps at SS on frame-transform lane 0, from the
       program step register to its multiplier operand.
     - medium
     - No RTL change. In run pme_mesh-route-5 the same kind of path (lane 2,
       ``step[14]`` to ``multiplicand[22]``) still misses, by 5.4 ps, behind
       the worst paths of S-1; it is left to the ECO on the extracted top
       (S-1).
     - Run pme_mesh-route-5 (-5.4 ps); run release-1 (S-1).
   * - P-5
     - In a flat session the port-budget reference took the engines'
       registers into its mean, which gave -17.1 ps on ``grid_out_ready``
       that the top's own run does not see.
     - medium
     - The flat script cuts the clock at the engines' clock inputs while the
       SDC is read, so the reference is the mean over the top's registers,
       and it fails when a reference pin is more than 5 ps from that mean.
     - ``scripts/flat_timing.sh --inject reference`` fails, flat-timing-5.
   * - P-6
     - ``bench_spread_cycles_per_atom`` was taken at the atom port (18
       cycles), which runs ahead of the engines' 36-cycle slot.
     - medium
     - The bench takes spread's rate from the SPREAD step's length against a
       16-atom reference run, and keeps the port's rate under
       ``spread_accept_cycles_per_atom``.
     - ``test=workload`` (36.000 cycles an atom, goals pass). A copy of
       packet issue slowed to 40 cycles read 40.000 at the same port rate.
   * - P-7
     - CI took 29 and 33 minutes against an aim of 20.
     - low
     - Independent checks run in four lanes with pinned thread counts.
     - CI on commit 04cfb34, 17 of 17 in 14 minutes.

Review of the second pass
-------------------------

The whole signoff run of the rebuilt top (pme_mesh-route-5) and its flat
timing (flat-timing-5) were read path by path.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - Setup missed by 19.8 ps at SS on 30 endpoints, from the mode register
       ``gather_mode`` to the operand registers of frame-transform lane 0.
       Placement buffered the fanout behind it (one OR3, then about 200
       loads) as one chain of four BUFx5 in series (0.40 ns), and the path launches from a ``clk_regs``
       leaf 70 ps after the capturing ``transform_clk`` leaf.
     - high
     - The ECO on the extracted routed top repaired the release build's
       -7.7 ps to +1.8 ps, but its route stopped with DRT-1231. The final
       database is now a Vt swap of the routed top (``flow/vt_swap.tcl``):
       148 cells on the failing paths go to their SLVT twins, which keep every
       wire. No RTL change.
     - Run release-1: +4.4 ps at SS in signoff's timing.
   * - S-2
     - Hold missed by 0.4 ps at FF on one data input of the north atom-store
       SRAM (``record_data[30]`` to ``wd_in[30]``).
     - medium
     - The rebuilt tree and the route's hold repair left +5.3 ps at FF, and
       the Vt swap undoes any swap that breaks hold.
     - Run release-1: +5.3 ps at FF in signoff's timing.
   * - S-3
     - One pin's slew, 328.7 ps at SS against 320 ps (``_090884_/Y``), in
       func and shift.
     - medium
     - The Vt swap gives each over-limit pin's driver its SLVT twin (one
       pin in the release build).
     - Run release-1: no pin over its slew or capacitance limit at any
       corner.
   * - S-4
     - Core skew across the hierarchy 141.0 ps at SS and 107.5 ps at FF. At
       signoff's slow corner the top's registers lie at 498 to 548 ps and the
       engines' clock pins at 309 to 321 ps, so through the models'
       clock-tree paths the engines' registers are centred 46 ps after the
       top's median of 520 ps. The top's balance, on global-route
       parasitics, had given each engine's pin four delay buffers.
     - high
     - The balance judges the engines' registers 46 ps later than global
       route puts them (``BALANCE_BLOCK_LATE_PS``), so their pins get fewer
       delay buffers.
     - Run release-1: each engine's pin got two delay buffers. Flat timing
       of that run: see runs/release-1.rst.
   * - S-5
     - The top's SDC set a driving cell on every input while its timing model
       was written, and write_timing_model counts the clock port's driver
       into every arc, as the partition's SDC already avoided.
     - low
     - The top's SDC leaves out the driving cells when the model is written
       (``::timing_model_view``).
     - ``make handoff`` writes the top's models from its final database.
       No check compares the models' arcs with and without the drivers.
   * - S-6
     - Flat timing of release-1 missed setup by 1.2 ps at SS on one path out
       of engine 0 (``sum_data[96]`` into the centre sum's
       ``west_data[119]``), which the top's own timing read at +19.7 ps. The
       engines' timing models are written with an ideal edge at the clock
       pin; the top's tree reaches the engines' clock pins with 98.5 ps of
       transition at SS, so the engine's own tree, and the output with it,
       come 19.0 ps later flat than the model's clock-to-output arc.
     - medium
     - The Vt swap keeps 25 ps of setup, in the top's timing, on every path
       out of an engine (``VT_SWAP_CROSSING_MARGIN_PS``): 12 more cells to
       SLVT, the top's worst such path +25.2 ps. The models still assume an
       ideal clock edge, so the top reads hold into an engine optimistic by
       about the same amount; only flat timing covers that.
     - Flat timing of the swapped netlist on release-1's signoff parasitics:
       worst crossing setup +18.3 ps at SS, flat timing passes. Whole runs:
       pme_mesh-signoff-2 and flat-timing-6.

Review of the clock structure for release 1.1
---------------------------------------------

Before release 1.1 rebuilt the clock trees of both levels and the engines'
timing models, the planned structure was worked through against the
release-1.0 figures. Runs that do not exist yet are named as such.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CS-1
     - The engines' registers sit about 270 ps below the spine centre, while
       a small top tree built on its own below its tap ends about 130 ps
       below it. That gives about 155 ps of core skew across the hierarchy,
       against the limit of 100 ps and the goal of 70 ps.
     - high
     - Every local tree of the top is built to one latency, the engines'
       mean register arrival, by padding at its root. The padding counts as
       clock path that the trees do not share (``flow/pme_mesh/clock_pad.tcl``).
     - Runs pme_mesh-clock-1 and pme_mesh-clock-2: skew and latency per
       domain after the tree and at global route. On the new engine core
       skew is 69.4 ps at SS and 45.4 ps at FF at global route
       (pme_mesh-clock-2). On the routed top flat timing reads 80.1 ps at
       SS (over the goal of 70, within the limit) and 70.1 ps at FF
       (release-3).
   * - CS-2
     - A Liberty arc has one value, so a 5% derate on the engine's own tree
       of about 233 ps, applied at the top, can't be right for setup and
       hold at once.
     - high
     - A late and an early model for each corner, with the engine's own
       derates in them, and no second derate at the level above. The Vt
       swap's crossing margin stays until flat timing agrees with the top's
       own timing within 5 ps.
     - Run edge-agreement-1 on release 1.0's layouts (within 2.7 ps when the
       model's clock transition matches the pin's) and edge-agreement-2 on
       release 1.1's (within 2.1 ps). The margin stayed in release 1.1's
       build, which began before edge-agreement-2 (release-3).
   * - CS-3
     - The two innermost taps of an H-tree share only its root, so the
       centre logic would diverge about 120 ps above its taps.
     - medium
     - A fishbone along the spine. The centre logic has a tap of its own at
       the centre, driven from the split like the arms' segments, so its
       registers diverge at that tap.
     - Runs pme_mesh-clock-1 and pme_mesh-clock-2, uncommon clock path:
       worst 324.4 and 357.5 ps at SS between trees that diverge at the
       split, and 150 to 220 ps between pairs within one tap region, and
       371.8 ps on the routed top (release-3). The goal of about 200 ps is
       missed (see pme_mesh-clock-1).

Review of the PROGRESS register for release 1.2
-----------------------------------------------

The register that release 1.2 adds (``PROGRESS``, :doc:`interface`) and
the ECO that builds it on release 1.1's routed top were worked through
before the change was made. Runs named ``pme_mesh_progress-*`` are the ECO's
records in ``runs/``. Release 1.2 is laid out by the flow with the register in
the RTL. The ECO in ``eco/`` runs at commit d1dee99, and ER-3 to ER-5 apply
to it only.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ER-1
     - Counting atoms as "second beats taken" goes on after a lost beat: with
       beat 1 of atom 99 lost, beat 0 of atom 100 is paired as its second
       beat and every later atom still counts, so the count after the error
       reads about 511 and says nothing about where the run went wrong. The
       host could not locate the bad record either, since the framing check
       sees only the last flag.
     - high
     - An atom counts when it is stored, which needs the framing check of
       its beat 1 to pass, and counting stops at the run's first framing
       error. The specification states that ``ATOMS`` gives the atoms stored
       before the error was detected, not where a beat was lost.
     - ``test=framing``: a lost beat 0 and a lost beat 1 early in a
       512-atom run, a last flag early and late, on ``atom_in`` and on
       ``grid_in``, with ``PROGRESS`` read after each against the bench's
       count.
   * - ER-2
     - "Zero after a reset of either domain until the next run" and "counts
       of the current run" contradict each other when ``apb_rst_n`` pulses
       alone at atom 200 of a run that goes on: the next status word brings
       back about 201.
     - high
     - ``PROGRESS`` is a copy of core state like ``STATE``. A core reset
       clears the counters. An APB reset alone clears only the copy, which
       reads zero until the first status word after the reset arrives
       (edge 3 after ``apb_rst_n`` rises) and then the core's counts.
     - ``test=apb_reset``, ``test=core_reset``, ``test=min_reset`` and
       ``test=config_change``: each reset alone in mid-traffic and both
       together, a read in the first ``apb_clk`` cycle after each reset ends
       and at the stated edges.
   * - ER-3
     - Counters placed beside atom input and result stream at the west end
       but clocked from the sequencer's centre leaves would need about 150 um
       of unbuffered clock wire on a leaf that nothing may repair, with an
       uncommon clock path over 400 ps and hold at FF on every counter bit.
     - high
     - The counters stand at the spine centre beside the status sender on
       the sequencer's leaves. One event flop at each source, on its own
       local tree, toggles per atom or result, and the centre counts the
       toggles. No new clock wire is longer than the leaf's own.
     - ECO run record: each new flop's leaf and wire length, latency and
       skew of the touched trees before and after, the worst new paths and
       hold at FF.
   * - ER-4
     - Registers copied under new names (``eco_ff_n``) have no partner in
       the patched reference netlist, so equivalence could not prove
       ``apb_prdata``, ``apb_pslverr`` or the counters, and the except list
       and the chain order would name cells that a later comparison does not
       find.
     - high
     - New registers take their names from the patched netlist, and only
       new gates and nets get new names. A register whose cone changed keeps
       its instance, place and clock, and only its D cone is reconnected.
     - signoff equivalence of the ECO configuration
       (``eco/pme_mesh_progress.toml``) against the patched synthesis.
   * - ER-5
     - A repair that upsizes an existing gate on a path that lost a few ps
       to new load meets locked neighbours and fillers in a routed database:
       the wider cell overlaps one, its wires end on old pin shapes, and
       legalising it moves a cell that the frozen placement keeps.
     - medium
     - Existing cells only change threshold flavour (same footprint and
       pins) within the SLVT cap. Every other repair uses new cells in free
       sites.
     - Frozen placement in the ECO configuration, and DRC and LVS of the
       ECO's GDS.

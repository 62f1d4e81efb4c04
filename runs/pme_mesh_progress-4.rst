pme_mesh_progress-4: the ECO with a slew repair
===============================================

``make progress LEVEL=pme_mesh THREADS=8 -o build/pme_mesh/final.odb -o
build/pme_mesh/final.spef`` on commit 4aa04d9, on the build of run
release-3 that also held pme_mesh_progress-3. The commit adds the stage
``eco/electrical.tcl`` between the ECO's route and its timing repair on the
ECO's own extraction, so that the final route joins its buffers.

Stages
------

The placement stage ran again, since a comment in ``eco/place.tcl`` had
changed after run -3; its database came out the same as -3's, so the placed
repair, the route and its extraction were not run again (their inputs'
hashes were unchanged) and are those of run -3: 1,233 nets rerouted, markers
5,299, 900, 757, 71, 3, 0 (record pme_mesh_progress-3).

=================  ==================================================  ========
stage              what it did                                         time
=================  ==================================================  ========
place              as in -3: 629 new cells, 40 scan insertions,        3 min
                   chains 4,668, 4,669, 4,668 and 677
electrical         on the route's extraction: 51 pins over the slew    3 min
                   limit at SS, 0 over capacitance; 17 nets to repair
                   (those over a limit, and the ECO's nets over the
                   target of 270 ps); ``repair_design`` inserted 23
                   buffers in 17 nets and resized 7 cells, which were
                   put back; after it 0 pins over a limit and 0 pins
                   of the ECO's nets over the target (the buffers'
                   nets estimated from placement)
timing repair      setup -12.5 ps, hold +0.7 ps before; 175 existing   2 min
                   cells to a faster threshold flavour of the same
                   footprint, no new cell; setup +1.8 ps, hold +0.7
                   ps
final route        40 nets (the 17 repaired nets and the 23 buffers'   49 min
                   outputs) destroyed and routed again; no overflow;
                   no DRT-1231; markers 871, 209, 168, 0;
                   ``check_antennas`` 0 violations
fill               773 fillers in empty sites                          1 min
final, GDS         setup +2.0 ps, hold +0.5 ps (flow's extraction);    4 min
                   no pin over a slew or capacitance limit
                   (``final_electrical.txt`` empty); 0 cells off the
                   list
=================  ==================================================  ========

The nets that the electrical stage repaired: the scan enable leaves
``net2683`` (twelve new flops ``status_data[10]`` to ``[21]``, 224 um from
its driver) and ``net2685``; the QN nets of new flops (``progress_eco_r0``,
``r1``, ``r3``, ``r42``); existing chain neighbours' outputs that took a far
new flop's SI (``_008607_`` from ``sum_word[41]``, ``_014404_`` from
``result_slot[2]``, ``net22705`` from the hold buffer ``hold22840``); and
eight nets of the ECO over 270 ps. The buffers carry the resizer's names
(``wire24759`` to ``wire24781``, ``load_slew24762``, ``load_slew24776``).

.. image:: pme_mesh_progress-4.png
   :alt: routed pme_mesh_progress-4, the ECO's new cells marked in red at the spine centre, in the south channel between u_engine2 and u_engine3 and along the spine to the west

The new cells (red) stand as in -3, with the slew buffers added along the
spine to the west (the scan enable leaf and the far chain neighbours) and
one ``BUFx16f`` in the south channel. The signoff run counted 1,933 nets
whose wires changed (goal 5,142).

Figures
-------

========================================  =========================
figure                                    pme_mesh_progress-4
========================================  =========================
cells added                               813 (629 logic, 161 hold
                                          buffers, 23 slew buffers)
gates removed                             210
threshold swaps of existing cells         175 (routed repair)
nets rerouted                             1,233 by the first route and
                                          40 by the final route
ECO detailed route                        0 markers, no DRT-1231
setup at SS, hold at FF (flow's own       +2.0 ps, +0.5 ps
extraction, ``final.log``)
design area                               92,099 um2 (74%)
========================================  =========================

Clock figures
-------------

``make progress-clock-figures LEVEL=pme_mesh`` (``eco/report.tcl`` on
release 1.1's top and on this run's, each with its own extraction, one
corner a session; after the fix of 2 below):

.. code-block:: none

   corner SS: touched leaves, arrival at their existing flops (ps)
     leaf                               sinks mean before mean after  shift max after reach um
     clknet_3_1_0_clkroot_e2_net           11       549.3      558.0    8.7     559.7     14.3
     clknet_3_5_0_clkroot_e2_net           16       551.7      558.9    7.2     560.5     16.4
     clknet_leaf_18_clkport_apb_net        20       201.1      206.5    5.4     207.7      8.8
     (14 leaves in all)
   corner SS: new flops, wire from the leaf's driver against the leaf's own reach
     u_command_crossing.result_event_seen$_SDFF_PP0_    clknet_3_1_0_clkroot_e2_net  wire 39.3 reach 14.3 arrival 565.1
     atom_event$_SDFFE_PP0P_                            clknet_leaf_0_clkroot_c_net  wire 38.7 reach  5.9 arrival 569.6
     (64 flops in all)
   corner SS: longest new wire beyond its leaf's reach: 32.8 um
   largest shift of a touched leaf's mean arrival: 8.7 ps

Each new flop's leaf at SS: the flop, its leaf net, the wire from the
leaf's driver (um), the leaf's reach to its existing flops (um) and the
clock arrival (ps):

.. code-block:: none

   atom_event$_SDFFE_PP0P_                              clknet_leaf_0_clkroot_c_net      38.7   5.9  569.6
   result_event$_SDFFE_PP0P_                            clknet_3_6_0_reduce_clk_w2       18.8  17.5  552.8
   status_data[10]$_DFFE_PP_                            clknet_3_6_0_clkroot_e1_net       6.6  19.9  549.7
   status_data[11]$_DFFE_PP_                            clknet_3_6_0_clkroot_e1_net       7.2  19.9  549.8
   status_data[12]$_DFFE_PP_                            clknet_3_6_0_clkroot_e1_net      10.6  19.9  549.9
   status_data[13]$_DFFE_PP_                            clknet_3_6_0_clkroot_e1_net       5.3  19.9  549.6
   status_data[14]$_DFFE_PP_                            clknet_3_6_0_clkroot_e1_net       4.0  19.9  549.6
   status_data[15]$_DFFE_PP_                            clknet_3_6_0_clkroot_e1_net       3.8  19.9  549.4
   status_data[16]$_DFFE_PP_                            clknet_3_7_0_clkroot_e1_net       3.8  24.7  551.3
   status_data[17]$_DFFE_PP_                            clknet_3_7_0_clkroot_e1_net       7.3  24.7  551.6
   status_data[18]$_DFFE_PP_                            clknet_3_7_0_clkroot_e1_net       3.2  24.7  551.3
   status_data[19]$_DFFE_PP_                            clknet_3_7_0_clkroot_e1_net       7.9  24.7  551.5
   status_data[20]$_DFFE_PP_                            clknet_3_7_0_clkroot_e1_net       7.4  24.7  551.7
   status_data[21]$_DFFE_PP_                            clknet_3_7_0_clkroot_e1_net       8.5  24.7  551.7
   status_data[22]$_DFFE_PP_                            clknet_3_2_0_clkroot_e2_net      18.7  22.7  553.4
   status_data[23]$_DFFE_PP_                            clknet_3_2_0_clkroot_e2_net      19.6  22.7  553.4
   status_data[24]$_DFFE_PP_                            clknet_3_2_0_clkroot_e2_net      21.2  22.7  553.4
   status_data[25]$_DFFE_PP_                            clknet_3_2_0_clkroot_e2_net      23.0  22.7  553.0
   status_data[26]$_DFFE_PP_                            clknet_3_2_0_clkroot_e2_net      22.7  22.7  553.3
   status_data[27]$_DFFE_PP_                            clknet_3_2_0_clkroot_e2_net      20.9  22.7  553.2
   status_data[28]$_DFFE_PP_                            clknet_3_5_0_clkroot_e2_net      12.9  16.4  560.3
   status_data[29]$_DFFE_PP_                            clknet_3_5_0_clkroot_e2_net      13.6  16.4  560.0
   u_apb_regs.progress_copy[0]$_SDFFE_PP0P_             clknet_leaf_18_clkport_apb_net   14.5   8.8  208.2
   u_apb_regs.progress_copy[10]$_SDFFE_PP0P_            clknet_leaf_8_clkport_apb_net    14.6   6.2  206.1
   u_apb_regs.progress_copy[11]$_SDFFE_PP0P_            clknet_leaf_17_clkport_apb_net   20.3   8.7  208.2
   u_apb_regs.progress_copy[12]$_SDFFE_PP0P_            clknet_leaf_8_clkport_apb_net     8.5   6.2  205.1
   u_apb_regs.progress_copy[13]$_SDFFE_PP0P_            clknet_leaf_8_clkport_apb_net     8.8   6.2  205.3
   u_apb_regs.progress_copy[14]$_SDFFE_PP0P_            clknet_leaf_8_clkport_apb_net    10.2   6.2  205.8
   u_apb_regs.progress_copy[15]$_SDFFE_PP0P_            clknet_leaf_8_clkport_apb_net    10.4   6.2  205.8
   u_apb_regs.progress_copy[16]$_SDFFE_PP0P_            clknet_leaf_17_clkport_apb_net   19.1   8.7  208.2
   u_apb_regs.progress_copy[17]$_SDFFE_PP0P_            clknet_leaf_8_clkport_apb_net    13.6   6.2  206.0
   u_apb_regs.progress_copy[18]$_SDFFE_PP0P_            clknet_leaf_17_clkport_apb_net   19.1   8.7  208.1
   u_apb_regs.progress_copy[19]$_SDFFE_PP0P_            clknet_leaf_18_clkport_apb_net   10.6   8.8  208.0
   u_apb_regs.progress_copy[1]$_SDFFE_PP0P_             clknet_leaf_18_clkport_apb_net   15.3   8.8  208.2
   u_apb_regs.progress_copy[2]$_SDFFE_PP0P_             clknet_leaf_18_clkport_apb_net   15.0   8.8  208.3
   u_apb_regs.progress_copy[3]$_SDFFE_PP0P_             clknet_leaf_18_clkport_apb_net   14.9   8.8  208.4
   u_apb_regs.progress_copy[4]$_SDFFE_PP0P_             clknet_leaf_25_clkport_apb_net   10.7   6.6  198.4
   u_apb_regs.progress_copy[5]$_SDFFE_PP0P_             clknet_leaf_25_clkport_apb_net    7.2   6.6  198.3
   u_apb_regs.progress_copy[6]$_SDFFE_PP0P_             clknet_leaf_25_clkport_apb_net   11.4   6.6  198.4
   u_apb_regs.progress_copy[7]$_SDFFE_PP0P_             clknet_leaf_19_clkport_apb_net   18.3   8.4  208.0
   u_apb_regs.progress_copy[8]$_SDFFE_PP0P_             clknet_leaf_25_clkport_apb_net    9.5   6.6  198.4
   u_apb_regs.progress_copy[9]$_SDFFE_PP0P_             clknet_leaf_19_clkport_apb_net   18.7   8.4  208.0
   u_command_crossing.atom_event_seen$_SDFF_PP0_        clknet_3_5_0_clkroot_e2_net      27.1  16.4  561.1
   u_command_crossing.progress_atoms[0]$_SDFFE_PP0P_    clknet_3_5_0_clkroot_e2_net       6.3  16.4  559.3
   u_command_crossing.progress_atoms[1]$_SDFFE_PP0P_    clknet_3_5_0_clkroot_e2_net      11.2  16.4  559.6
   u_command_crossing.progress_atoms[2]$_SDFFE_PP0P_    clknet_3_5_0_clkroot_e2_net      10.4  16.4  559.2
   u_command_crossing.progress_atoms[3]$_SDFFE_PP0P_    clknet_3_4_0_clkroot_e2_net       6.1  15.7  554.1
   u_command_crossing.progress_atoms[4]$_SDFFE_PP0P_    clknet_3_4_0_clkroot_e2_net      12.3  15.7  556.0
   u_command_crossing.progress_atoms[5]$_SDFFE_PP0P_    clknet_3_4_0_clkroot_e2_net       9.7  15.7  555.1
   u_command_crossing.progress_atoms[6]$_SDFFE_PP0P_    clknet_3_4_0_clkroot_e2_net      14.3  15.7  556.1
   u_command_crossing.progress_atoms[7]$_SDFFE_PP0P_    clknet_3_4_0_clkroot_e2_net      13.5  15.7  556.6
   u_command_crossing.progress_atoms[8]$_SDFFE_PP0P_    clknet_3_4_0_clkroot_e2_net      12.7  15.7  556.7
   u_command_crossing.progress_atoms[9]$_SDFFE_PP0P_    clknet_3_0_0_clkroot_e2_net      11.6  13.8  552.6
   u_command_crossing.progress_results[0]$_SDFFE_PP0P_  clknet_3_0_0_clkroot_e2_net      10.8  13.8  552.5
   u_command_crossing.progress_results[1]$_SDFFE_PP0P_  clknet_3_0_0_clkroot_e2_net      11.5  13.8  552.4
   u_command_crossing.progress_results[2]$_SDFFE_PP0P_  clknet_3_0_0_clkroot_e2_net       2.8  13.8  551.4
   u_command_crossing.progress_results[3]$_SDFFE_PP0P_  clknet_3_0_0_clkroot_e2_net       2.3  13.8  550.6
   u_command_crossing.progress_results[4]$_SDFFE_PP0P_  clknet_3_0_0_clkroot_e2_net       2.1  13.8  550.7
   u_command_crossing.progress_results[5]$_SDFFE_PP0P_  clknet_3_1_0_clkroot_e2_net       7.5  14.3  560.0
   u_command_crossing.progress_results[6]$_SDFFE_PP0P_  clknet_3_1_0_clkroot_e2_net       4.5  14.3  560.4
   u_command_crossing.progress_results[7]$_SDFFE_PP0P_  clknet_3_1_0_clkroot_e2_net       4.3  14.3  560.4
   u_command_crossing.progress_results[8]$_SDFFE_PP0P_  clknet_3_1_0_clkroot_e2_net       5.0  14.3  560.5
   u_command_crossing.progress_results[9]$_SDFFE_PP0P_  clknet_3_1_0_clkroot_e2_net       7.8  14.3  560.9
   u_command_crossing.result_event_seen$_SDFF_PP0_      clknet_3_1_0_clkroot_e2_net      39.3  14.3  565.1

New paths
---------

The worst paths that end at a new flop's D or SI, and that start at a new
flop, on the flow's extraction of the final database (``report_checks``
with ``-corner ss`` for setup and ``-corner ff`` for hold, a scratch script
on ``final.odb`` and ``final.spef``; sign-off's own slack is above):

.. code-block:: none

   setup SS, to new flops     clk      u_command_crossing.progress_results[9]/D   +118.0 ps
                              apb_clk  u_apb_regs.progress_copy[14]/D             slack 9,388.1 ps
                              path delay (crossing bound) progress_copy[14]/D     +590.2 ps
   setup SS, from new flops   clk      u_command_crossing.progress_results[9]/D   +118.0 ps
                              apb_clk  apb_prdata[1]/D                            slack 9,424.0 ps
   hold FF, to new flops      clk      status_data[27]/SI                         +11.5 ps
                              apb_clk  u_apb_regs.progress_copy[9]/SI             +14.3 ps
   hold FF, from new flops    clk      u_command_crossing.progress_results[9]/SI  +27.1 ps
                              apb_clk  u_apb_regs.progress_copy[6]/D              +41.4 ps Two faults of ``eco/report.tcl`` showed on this run's first
report and are fixed: it took the arrival property for seconds (arrivals
read 1e12 times too large), and it read ``reports/eco_clock.txt`` as Tcl
lists, which dropped the backslashes of escaped brackets, so the 60 new flops
with a bracket in their name were skipped without a word and counted
among the leaves' existing flops. A partial match of the new flops now
stops the report. These figures were not reported for runs -2 and -3.

Own checks on the final database
--------------------------------

.. code-block:: none

   bump_sources.py --check      PASS  bump_sources: up to date
   frozen_except.py --check     PASS  210 removed gates listed
   scan_shift.py                PASS  shift 16 to 18: pattern out after 4668, 4669 (inverted), 4668;
                                      shift 19: 677 (inverted); 0 failures
   level_figures.py             PASS  slvt_share_pct 10.87, core_utilisation_pct 74.34
   xcheck.sh --design           PASS

On the signoff run's netlist and parasitics (below):

.. code-block:: none

   make flat-timing TOP_SIGNOFF=pme_mesh_progress        FLAT TIMING PASS (331 s)
     func SS  setup +2.0 ps, hold +16.0 ps, skew 79.9 ps
     func FF  setup +223.1 ps, hold +0.5 ps, skew 69.9 ps
     shift    SS setup +279.4 ps, FF hold +0.5 ps
   make power-windows TOP_SIGNOFF=pme_mesh_progress      POWER WINDOWS PASS (494 s)
     load 299.461 mW (cells, macros left out), idle 1.41% of load, limit 15%
   make ir-sum TOP_SIGNOFF=pme_mesh_progress             IR SUM PASS
     VDD 0.446 + 1.302 = 1.747%, VSS 0.458 + 1.346 = 1.804%, limit 2.00%

The power windows above took their activity from release 1.1's RTL, so 70
of the ECO's 41,822 registers had no RTL twin. With
``scripts/power_windows.sh --design`` (commit 511c111), which the make
target now gives the patched copy's design file for the ECO's top, the same
check on the same signoff run matched all but 6 (99.9%): load 299.309 mW,
idle 4.214 mW, 1.41% (POWER WINDOWS PASS).

Signoff run
-----------

``signoff run signoff/pme_mesh_progress.toml -j 8 --record --out
build/signoff/pme_mesh_progress`` on this run's final database (filled),
built on 4aa04d9, 71 minutes:

.. code-block:: none

   PASS  lock, size, bench (16), structure (6), design (14), coverage (4),
         frozen (7), grid (7), equiv (6), rtl (7), gatesim (24), mutants (3),
         crossings (8), placement (4), parasitics (3), electrical (13),
         slack (36), corners (11), macros (11), power (4), exceptions (3),
         clocks (16), constrained (19), sdc (23), lvs (7), ir (2), drc (3),
         routing (6), levels (1), goals (5)
   N/A   rebuilt, antenna, faults, record
   SIGNOFF PASS pme_mesh_progress: 30 passed; not applicable: antenna, rebuilt, faults, record

   electrical  slew/func/SS 0 pins over; worst place12143/A 0.3173 ns (at most 0.32)
   goals       cells_added 813 (at most 1000), cells_moved 0 (at most 0),
               nets_rerouted 1933 (at most 5142)
   figures     setup_slack_ns 0.002035, hold_slack_ns 0.000471, power_mw 281.14,
               cells_removed 210, cells_resized 175

The worst slew pin, ``place12143/A``, is an existing placement buffer's
input, not one of the ECO's nets; release 1.1's top read 0.3165 ns there
(signoff run of release-3's build). This is one signoff run on release-3's
build, not the release run from an empty build, which has not been run.

The electrical stage stops when a pin stays over a limit after its repair;
the same count read 51 pins on the unrepaired route database.

Weakness: the slew repair comes after the first route, so its buffers cost a
second detailed route of the whole top (49 minutes for 40 nets). The causes
lie in the placement stage (new flops on their anchors' scan enable leaf,
chain neighbours up to 190 um away), which this run did not change.

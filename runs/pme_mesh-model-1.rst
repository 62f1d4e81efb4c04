pme_mesh-model-1: the top's own timing model passes its self-check
===================================================================

``flow/write_model.sh`` (``flow/abstract.tcl``, then
``flow/model_sides.py``) was run on release 1.0's final top, the database
and SPEF that release-2 built, in a scratch folder, with the engine models
of the release-1.1 work build beside it. Release 1.1's own top was still
being routed. Each attempt below took one corner's session, 10 to 16
minutes at one thread at SS. The run of edge-agreement-1 had stopped in
the self-check on ``apb_penable``.

What stood in the way
---------------------

Four causes were found, one after another, each in the log of the attempt
before:

1. **An input's worst path hidden at a shared endpoint.** The search over
   all inputs keeps four paths an endpoint. Some forty APB inputs reach the
   same ``snapshot_box`` registers, and ``apb_penable``'s worst path to them
   ranked below the four kept. Searched on its own, it gives the model's
   figure exactly:

   .. code-block:: none

      == apb_penable max fall: 64 ends
         616.436747861845 {snapshot_box[101]$_DFFE_PP_/D} apb_clk ...

   Thirteen APB inputs were affected. ``flow/model_sides.py`` now names every
   input whose nominal figure differs from the model's by more than 0.5 ps
   (exit 3, no models), and ``flow/write_model.sh`` searches those inputs
   again, each on its own, in a second session before checking again.

2. **Figures taken over all clocks.** The model has arcs from
   ``scan_en`` to both ``clk`` (setup 3537.7 ps, hold 318.6 ps at 10 ps of
   data transition) and ``apb_clk`` (629.5 and 132.8 ps). The session kept
   the worst over both, so the ``apb_clk`` arcs could not agree. A figure now
   belongs to an input and the clock of its check.

3. **The SDC's clocks on the inputs.** ``write_timing_model`` drives an
   input from an input delay with no clock, so the top's bounds between
   ``clk`` and ``apb_clk`` (``set_max_delay -ignore_clock_latency`` and
   ``set_false_path -hold`` between the clocks) do not touch the paths from
   its inputs, while in the session, with the SDC's input delays, they did.
   OpenSTA can't unset an input delay that has a reference pin, and a search
   does not report paths from an input delay with no clock, so the session
   now leaves the SDC's input delays out while it reads the SDC and drives
   every input from virtual clocks of its own. One virtual clock of 943 ps
   gave setup figures near 910,000 ps into ``apb_clk`` (10 ns), and one of
   1 ps, which divides both periods, moved every setup figure by a period
   less 1 ps. Each clock now has a virtual clock with its own waveform, and
   each reaches only its own clock's registers. With those, only the thirteen
   inputs of cause 1 disagreed.

4. **The clock-tree arcs behind the engines.** ``write_timing_model``
   picks the latest register behind an engine's clock pin by the pin's
   arrival plus the engine's own tree, but writes the pin's arrival alone:

   .. code-block:: none

      min_clock_tree_path clk rise   427.793 ps   (a top register)
      max_clock_tree_path clk rise   227.026 ps   (u_engine0/clk, without its tree)

   ``report_clock_latency -include_internal_latency`` in the same session
   read 427.793 to 532.053 ps at nominal delay, the latest being
   ``u_engine0/clk`` at 227.026 ps plus 305.027 ps inside the engine. At a
   level with hardened blocks the clock-tree arcs are now the session's
   figures, each block's clock pin counted with the block's own clock-tree
   arc from the model that the session reads (late for the max analysis,
   early for the min).

Result
------

.. code-block:: none

   13 inputs disagree with the session; no models written
   searching 13 inputs again on their own
   min_clock_tree_path clk rise: 427.793 ps in the model, 427.793 ps with the blocks' trees
   min_clock_tree_path clk fall: 460.477 ps in the model, 460.477 ps with the blocks' trees
   max_clock_tree_path clk rise: 227.026 ps in the model, 532.053 ps with the blocks' trees
   max_clock_tree_path clk fall: 247.978 ps in the model, 572.951 ps with the blocks' trees
   1968 tables over 5 data transitions, nominal checks within 0.108 ps of the session

At TT and FF, with the same scripts and the same top, 18 and 21 APB inputs
were searched again on their own, and both corners passed:

.. code-block:: none

   TT: max_clock_tree_path clk rise: 176.839 ps in the model, 409.005 ps with the blocks' trees
   TT: 1968 tables over 5 data transitions, nominal checks within 0.309 ps of the session
   FF: max_clock_tree_path clk rise: 148.242 ps in the model, 340.011 ps with the blocks' trees
   FF: 1968 tables over 5 data transitions, nominal checks within 0.000 ps of the session

Each corner took 16 to 18 minutes, both sessions included, at one thread.

The late SS model's ``clk`` arcs run from 462.0 to 552.0 ps (the latest
being an atom-store SRAM under the late derate) and the early one's from
406.4 to 490.9 ps, as ``report_clock_latency`` read them in the derated
session. The same scripts wrote the engine's models with all their checks
within 0.000 ps of the session at every corner, and those models differ from
the ones that the release-1.1 build wrote with the scripts before this
change by at most 0.0006 ps.

Checks seen to fail
-------------------

On the SS figures of this run, ``flow/model_sides.py`` exited 1 without
the engine's models (no clock-tree arc for ``u_engine0/clk``), 1 without
the second session's figures (``apb_penable``, 616.437 against 30.099 ps),
1 on a second-session figure that is no setup or hold figure, and 3 with
``--mismatches``, naming the thirteen inputs.

Not covered
-----------

The release-1.1 top's models are written by ``make handoff`` and recorded
with it. The models' scan-enable arcs come from the
flow's own constraint mode, in which ``scan_en`` is free and bounded by
10 ns; in the functional and shift modes of the hand-off SDC it is held
constant and its arcs do not apply.

edge-agreement-1: the engine's late and early models against flat timing on release 1.0
=======================================================================================

The new ``flow/abstract.tcl`` and ``flow/model_sides.py`` were judged on the
layouts of release 1.0, the netlists and SPEF that signoff wrote in runs
pme_mesh-signoff-2 and grid_engine-signoff-6. ``scripts/edge_agreement.py``
compares the top's own timing, through the engines' models, with flat timing
across the engines' edge, in the way ``make edge-agreement`` runs it. Setup
is compared at SS and hold at FF, on each engine's 20 worst crossings each
way in either view, and a figure is the top's slack less the flat slack. The
comparison was made with three sets of models:

- release 1.0's own models, one a corner,
- models written by the new flow from the release-1.0 engine at the clock
  transition that engines 0 and 2 see in that layout (98.5 ps at SS, 88.0 ps
  at FF),
- for engines 1 and 3, whose pins saw 21.0 ps at SS, models written at their
  own pins' transition.

What write_timing_model does
----------------------------

Three properties of ``write_timing_model`` shaped the new flow.

- It sets the SDC's derates aside. Models written with no derate, with the
  SDC's derates and with them swapped came out byte for byte the same, so
  release 1.0's models were nominal.
- ``set_input_transition`` on ``clk`` moves every arc, so a model holds for
  one transition at the clock pin only.
- Any timing report between ``read_spef`` and ``write_timing_model`` makes
  every clock-to-output arc 16 ps too late at SS. ``flow/abstract.tcl``
  therefore times nothing before it has written the models.

The new flow writes, for each corner in one session, nominal models at five
data transitions (10, 60, 150, 300 and 500 ps) at the corner's clock
transition. It then times every arc again with and without the SDC's
derates, and ``flow/model_sides.py`` shifts each arc by the difference. The
late model gets the longest path under the late derate, and the early model
the shortest under the early derate. Setup and hold become tables over the
data transition, at the one clock transition. Against models written at 30,
100, 225 and 400 ps the tables interpolate within 1.1 ps at SS, and every
nominal check and clock-tree arc of the models agreed with the session
within 0.000 ps at every corner.

Result
------

==================================  ===================  ==============  ==============
top less flat (ps)                  release-1.0 models   new, engine 0   new, engine 2
==================================  ===================  ==============  ==============
setup at SS, out of the engine      +19.5 to +21.2       +0.8 to +1.4    -0.7 to 0.0
setup at SS, into the engine        up to +97            +0.4 to +2.1    +0.3 to +2.1
hold at FF, out of the engine       -                    +0.7 to +1.1    +0.6 to +1.2
hold at FF, into the engine         -                    -0.3 to +0.9    -0.5 to +0.6
==================================  ===================  ==============  ==============

Out of the engines the release-1.0 figure covers engines 0 and 2. No hold
figures with the release-1.0 models are kept.

With release 1.0's models the top read paths out of engines 0 and 2 about
20 ps optimistic, because the models start every arc from an ideal edge
while the top's tree reaches those pins with 98.5 ps of transition at SS.
Paths into the engines read up to 97 ps optimistic. The top's engine input
pins see a median of 259 ps and up to 467 ps of data transition at SS, and
the release-1.0 checks were single values that ignore the data transition.

With models written at their pins' transition, engines 0 and 2 agree within
2.1 ps every way. Engines 1 and 3 stayed 7 to 15 ps off with those same
models, over the 5 ps limit of ``make edge-agreement``, and came within
2.7 ps with models written at their own transition. An engine agrees with
flat timing within 2.7 ps both ways when its clock pin sees the transition
its model was written at. In release 1.1 the four engines hang on equal
branches of the top's trunk, and their models are written at the transition
of those branches (``MODEL_CLOCK_SLEW_*`` in ``flow/grid_engine.mk``).

Checks seen to fail
-------------------

``flow/model_sides.py`` exited 1 on each of these bad inputs: a setup value
moved by 3 ps, a clock-to-output table that changes between data
transitions, a dropped line, a missing figure, data transitions out of
order and a made-up input-to-output arc. ``scripts/edge_agreement.py``
exited 2 on an unreadable library, failed on a crossing that is in one view
only and on a slack it could not parse, and exited 1 over the limit.

Not run
-------

The comparison has not been run on release 1.1's layouts, since no routed
top of release 1.1 exists yet. Until it agrees within 5 ps there, the Vt
swap keeps its 25 ps crossing margin (``VT_SWAP_CROSSING_MARGIN_PS``).
Setup at FF and hold at SS and TT through the engines' outputs are read in
signoff with the other model's clock-to-output arcs, and no comparison here
covers them.

The top's own model
-------------------

The top's model was written once by the new flow, at SS only, from release
1.0's final top (``flow/abstract.tcl`` with ``MODEL_CLOCK_SLEW`` 20 ps, then
``flow/model_sides.py``), in a scratch folder. It stopped in the
self-check:

.. code-block:: none

   ERROR: max_clock_tree_path rise: the model gives 181.603 ps and the session 525.703 ps, over 0.5 ps apart

The session's clock-tree figures took the earliest and latest register over
all clocks, while the top has two (``clk`` and ``apb_clk``). They are now
taken for each clock port and matched to the model's pin, and the engine's
models came out of the same self-check within 0.000 ps at every corner
again. The second attempt at the top stopped later:

.. code-block:: none

   ERROR: no nominal hold figure for apb_penable fall at 10 ps

The figures of the input checks keep four paths an endpoint, and an input
whose paths all meet endpoints that other inputs reach first gets none.
Such an input is now searched again on its own, which left the engine's
models byte for byte as they were. The third attempt at the top stopped on
the same input:

.. code-block:: none

   ERROR: setup apb_penable fall at 10 ps: the model gives 616.437 ps and the session 30.099 ps, over 0.5 ps apart

``apb_penable`` belongs to ``apb_clk``, whose paths into the core clock are
bounded by maximum delays that ignore clock latency
(``constraints/pme_mesh.sdc``). A fourth attempt left out every path end
constrained by such a maximum delay and stopped on the same figures, so
those paths are not the cause, and which path the session took was not
looked at. ``make abstract LEVEL=pme_mesh``, and with it ``make handoff``,
failed here. Run pme_mesh-model-1 found the causes (a hidden worst path,
figures over all clocks, the SDC's clocks on the inputs, and the clock-tree
arcs behind the engines) and the top's model now passes the self-check.

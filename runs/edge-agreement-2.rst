edge-agreement-2: the top's own timing against flat timing on release 1.1
=========================================================================

``make edge-agreement`` on the layouts of run release-3: the netlists and
the SPEF that both levels' signoff runs wrote, and the engine's late and
early models that the top was built and signed off with (written at 13, 10
and 8.5 ps of clock transition). Setup is compared at SS and hold at FF, on
each engine's 20 worst crossings each way in either view; a figure is the
top's slack less the flat slack. The run took 6 minutes, two sessions at a
time, beside the top's signoff run.

.. code-block:: none

   setup at SS, engine output to top register: 80 crossings, top minus flat -0.7 to +2.1 ps
   setup at SS, top register to engine input: 80 crossings, top minus flat +0.4 to +1.7 ps
   hold at FF, engine output to top register: 82 crossings, top minus flat -0.2 to +0.4 ps
   hold at FF, top register to engine input: 83 crossings, top minus flat -1.1 to +0.5 ps
   EDGE AGREEMENT PASS (limit 5.0 ps)

===============================  ================  ================
worst crossing, flat slack (ps)  setup at SS       hold at FF
===============================  ================  ================
out of an engine                 +35.9 (engine 1)  +13.5 (engine 1)
into an engine                   +193.3            +48.0
===============================  ================  ================

The engines' pins see 12.1 to 13.3 ps of transition at SS and 7.9 to 8.8 ps
at FF on this layout (release-3), the edges that their models were written
at. The top's own timing agrees with flat timing within 2.1 ps every way,
against about 19 ps out of the engines and up to 97 ps into them with
release 1.0's models (edge-agreement-1).

The crossing margin
-------------------

This is the agreement that the Vt swap's crossing margin waited for. The
release build had been started before this run, so its Vt swap still kept
25 ps on paths out of the engines (133 cells, release-3). The same stage
without the margin, on the same routed database in a scratch folder,
swapped 99 cells, and the worst path out of an engine then read +7.4 ps in
the top's own timing. That database was not signed off. The margin
(``VT_SWAP_CROSSING_MARGIN_PS`` in ``flow/pme_mesh.mk``) stays until a
whole run without it is signed off.

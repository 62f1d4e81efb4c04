pme_mesh-route-5: top rebuilt on the resized partition with the new clock balance
==================================================================================

``make gds LEVEL=pme_mesh THREADS=8`` on grid_engine-signoff-6, then
``signoff run signoff/pme_mesh.toml -j 8 --record --out build/signoff/pme_mesh``.

.. code-block:: none

   SIGNOFF FAIL pme_mesh (not signed off): 27 passed; failed: electrical; open: slack
   fail slew/func/SS: 1 pins over; worst _090884_/Y 0.3287 ns (at most 0.32)
   fail setup/func/SS: -0.019777 ns, gather_mode to u_frame_transform.g_lane[0].u_lane.operand[539]; 30 of 31343 endpoints
   fail hold/func/FF: -0.000406 ns, record_data[30] to u_atom_store.g_macro[0].u_ram.u_macro/wd_in[30]

The clocks group passes (port skew failed at 75.5 ps in pme_mesh-route-4),
as do size, IR, routing, DRC, LVS, levels and goals. Power on the workload is
282.0 mW. Flat timing (flat-timing-5, ``build/sta/flat-5``) fails on core
skew, 141.0 ps at SS and 107.5 ps at FF, with the latest registers inside
the engines, and on the setup and hold misses above. Scan shift through all
20 chains passes on the final netlists.

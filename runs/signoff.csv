name,figure,value
grid_engine,bench_gather_cycles_per_atom,36
grid_engine,bench_idle_end_ns,41614.1
grid_engine,bench_idle_start_ns,39634.4
grid_engine,bench_load_end_ns,9710.54
grid_engine,bench_load_start_ns,3192.53
grid_engine,bench_second_atom_cycles,1231
grid_engine,bench_spread_accept_cycles_per_atom,18
grid_engine,bench_spread_cycles_per_atom,36
grid_engine,cell_area_um2,7954.5
grid_engine,core_area_um2,17405.7
grid_engine,die_area_um2,17992.1
grid_engine,excepted_endpoints,0
grid_engine,exceptions,2
grid_engine,hold_slack_ns,0.009895
grid_engine,period_ns,0.943
grid_engine,power_mw,58.8747
grid_engine,setup_slack_ns,0.013502
grid_engine,synth_cells,53433
grid_engine,timed_endpoints,28818
grid_engine,wire_length_um,350144
pme_mesh,bench_gather_cycles_per_atom,36
pme_mesh,bench_idle_end_ns,41614.1
pme_mesh,bench_idle_start_ns,39634.4
pme_mesh,bench_load_end_ns,9710.54
pme_mesh,bench_load_start_ns,3192.53
pme_mesh,bench_second_atom_cycles,1231
pme_mesh,bench_spread_accept_cycles_per_atom,18
pme_mesh,bench_spread_cycles_per_atom,36
pme_mesh,cell_area_um2,14256.4
pme_mesh,core_area_um2,123885
pme_mesh,die_area_um2,125430
pme_mesh,excepted_endpoints,1348
pme_mesh,exceptions,8
pme_mesh,hold_slack_ns,0.007307
pme_mesh,max_delays_ns,0.943
pme_mesh,period_ns,0.943
pme_mesh,power_mw,280.766
pme_mesh,setup_slack_ns,0.00184
pme_mesh,synth_cells,92391
pme_mesh,timed_endpoints,63632
pme_mesh,wire_length_um,928271
pme_mesh_progress,bench_gather_cycles_per_atom,36
pme_mesh_progress,bench_idle_end_ns,41614.1
pme_mesh_progress,bench_idle_start_ns,39634.4
pme_mesh_progress,bench_load_end_ns,9710.54
pme_mesh_progress,bench_load_start_ns,3192.53
pme_mesh_progress,bench_spread_accept_cycles_per_atom,18
pme_mesh_progress,bench_spread_cycles_per_atom,36
pme_mesh_progress,cell_area_um2,14310.8
pme_mesh_progress,core_area_um2,123885
pme_mesh_progress,die_area_um2,125430
pme_mesh_progress,excepted_endpoints,1348
pme_mesh_progress,exceptions,8
pme_mesh_progress,hold_slack_ns,0.000471
pme_mesh_progress,max_delays_ns,0.943
pme_mesh_progress,period_ns,0.943
pme_mesh_progress,power_mw,281.145
pme_mesh_progress,setup_slack_ns,0.002035
pme_mesh_progress,synth_cells,92538
pme_mesh_progress,timed_endpoints,63626
pme_mesh_progress,wire_length_um,937493

{
  "top": "pme_mesh",
  "files": [
    "rtl/engine/grid_engine_pkg.sv",
    "rtl/top/spline_constants_pkg.sv",
    "rtl/top/transform_program_pkg.sv",
    "rtl/lib/atom_store_ram.sv",
    "rtl/lib/grid_bank_ram.sv",
    "rtl/lib/pme_clock_gate.sv",
    "rtl/lib/pme_mult.sv",
    "rtl/lib/pme_reset_sync.sv",
    "rtl/lib/pme_sync.sv",
    "rtl/engine/grid_engine.sv",
    "rtl/engine/grid_engine_grid.sv",
    "rtl/engine/grid_engine_packet_buffer.sv",
    "rtl/engine/grid_engine_point.sv",
    "rtl/engine/grid_engine_row.sv",
    "rtl/engine/grid_engine_schedule.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/atom_input.sv",
    "rtl/top/atom_store.sv",
    "rtl/top/centre_sum.sv",
    "rtl/top/clock_reset_control.sv",
    "rtl/top/command_crossing.sv",
    "rtl/top/frame_transform.sv",
    "rtl/top/grid_load.sv",
    "rtl/top/grid_unload.sv",
    "rtl/top/output_stage.sv",
    "rtl/top/packet_issue.sv",
    "rtl/top/pair_adder.sv",
    "rtl/top/pme_mesh.sv",
    "rtl/top/result_stream.sv",
    "rtl/top/sequencer.sv",
    "rtl/top/spline_unit.sv",
    "rtl/top/transform_former.sv",
    "rtl/top/transform_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pme_mesh_tb",
    "files": [
      "tb/pme_mesh_tb_pkg.sv",
      "tb/pme_mesh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=backpressure +case=wrap +case2=small +seed=1",
      "+test=backpressure +case=extreme +case2=single +seed=7 +apb_period_ns=10.0013 +apb_phase_ns=6.71",
      "+test=registers +case=single +case2=forward",
      "+test=cases +case=extreme +case2=wrap",
      "+test=config_change +case=small +case2=extreme",
      "+test=core_reset +case=small +seed=2",
      "+test=core_reset +case=wrap +seed=5 +apb_period_ns=9.9987 +apb_phase_ns=1.29",
      "+test=apb_reset +case=small +seed=3",
      "+test=min_reset +case=small +case2=single +seed=4 +apb_period_ns=10.0013",
      "+test=framing +case=small +case2=single",
      "+test=abort +case=small +case2=single"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pme_model.py",
  "macros": [
    "grid_engine",
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pme_mesh.mk",
    "sdc": [
      "constraints/pme_mesh.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gather_cycles_per_atom",
    "claimed": 36
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "blend_tile",
  "files": [
    "rtl/fsc_pkg.sv",
    "rtl/fsc_clock_gate.sv",
    "rtl/fsc_fifo.sv",
    "rtl/tile_stage.sv",
    "rtl/blend_exp_table.sv",
    "rtl/blend_lane.sv",
    "rtl/accum_file.sv",
    "rtl/tile_control.sv",
    "rtl/tile_feed_fifo.sv",
    "rtl/tile_drain.sv",
    "rtl/blend_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "blend_tile_tb",
    "files": ["model/fsc_blend_model.sv", "tb/blend_tile_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=pass_end",
      "+test=retire",
      "+test=resolve",
      "+test=forward",
      "+test=reset_pass",
      "+test=reset",
      "+test=cycles"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fsc_blend_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/blend_tile/settings.tcl", "sdc": ["constraints/blend_tile.func.sdc"]},
  "goal": {"figure": "bench_full_bin_splat_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "sajama_fsc",
  "files": [
    "rtl/fsc_pkg.sv",
    "rtl/fsc_clock_gate.sv",
    "rtl/fsc_synchronizer.sv",
    "rtl/fsc_reset_sync.sv",
    "rtl/fsc_fifo.sv",
    "rtl/fsc_sram_256x64.sv",
    "rtl/accum_file.sv",
    "rtl/blend_lane.sv",
    "rtl/tile_control.sv",
    "rtl/tile_feed_fifo.sv",
    "rtl/tile_drain.sv",
    "rtl/blend_tile.sv",
    "rtl/splat_ingress.sv",
    "rtl/ring_map.sv",
    "rtl/splat_feeder.sv",
    "rtl/feed_pipe.sv",
    "rtl/drain_pipe.sv",
    "rtl/tile_buffer.sv",
    "rtl/row_buffer.sv",
    "rtl/recon_filter.sv",
    "rtl/ring_node.sv",
    "rtl/config_regs.sv",
    "rtl/config_sync.sv",
    "rtl/bin_overlap.sv",
    "rtl/blend_exp_table.sv",
    "rtl/block_walker.sv",
    "rtl/feeder_config.sv",
    "rtl/filter_interpolate.sv",
    "rtl/filter_samples.sv",
    "rtl/filter_sequencer.sv",
    "rtl/filter_walker.sv",
    "rtl/tile_stage.sv",
    "rtl/sajama_fsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sajama_fsc_tb",
    "files": [
      "model/fsc_blend_model.sv",
      "model/fsc_frame_model.sv",
      "tb/sajama_fsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=config",
      "+test=rates",
      "+test=edges",
      "+test=resets",
      "+test=errors",
      "+test=tiles",
      "+test=fills",
      "+test=block_last"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fsc_frame_model.sv",
  "macros": [
    "fakeram_256x64",
    "blend_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sajama_fsc/settings.tcl",
    "sdc": [
      "constraints/sajama_fsc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
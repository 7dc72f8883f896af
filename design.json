{
  "top": "aln_top",
  "files": [
    "rtl/aln_pkg.sv",
    "rtl/aln_blur.sv",
    "rtl/aln_broadcast_stage.sv",
    "rtl/aln_clock_gate.sv",
    "rtl/aln_config.sv",
    "rtl/aln_divider.sv",
    "rtl/aln_feeder.sv",
    "rtl/aln_image_writer.sv",
    "rtl/aln_lag.sv",
    "rtl/aln_peak_fit.sv",
    "rtl/aln_pingpong.sv",
    "rtl/aln_rasterizer.sv",
    "rtl/aln_reset_sync.sv",
    "rtl/aln_ring.sv",
    "rtl/aln_sram.sv",
    "rtl/aln_sync.sv",
    "rtl/aln_tile.sv",
    "rtl/aln_top.sv",
    "rtl/aln_unload.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "aln_tb",
    "files": [
      "tb/aln_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial_load",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=config_change",
      "+test=raster",
      "+test=realign",
      "+test=kernel",
      "+test=peaks",
      "+test=reset_ahead"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/aln_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "aln_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/aln_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

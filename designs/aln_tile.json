{
  "top": "aln_tile",
  "files": [
    "rtl/aln_pkg.sv",
    "rtl/aln_clock_gate.sv",
    "rtl/aln_lag.sv",
    "rtl/aln_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "aln_tile_tb",
    "files": [
      "tb/aln_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=disabled",
      "+test=reset_compute",
      "+test=reset_fill",
      "+test=reset_read_out",
      "+test=back_to_back",
      "+test=reset_stages"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/aln_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/aln_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "nzc_tile",
  "files": [
    "rtl/nzc_pkg.sv",
    "rtl/nzc_clock_gate.sv",
    "rtl/nzc_tile_coef_bank.sv",
    "rtl/nzc_tile_compressor.sv",
    "rtl/nzc_tile_adder_tree.sv",
    "rtl/nzc_tile_multiplier.sv",
    "rtl/nzc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nzc_tile_tb",
    "files": [
      "tb/nzc_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=impulse",
      "+test=commit",
      "+test=saturate",
      "+test=reset",
      "+test=booth"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nzc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/nzc_tile/config.mk",
    "sdc": [
      "constraints/nzc_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 7
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "nzc",
  "files": [
    "build/nzc_eco/source/rtl/nzc_pkg.sv",
    "build/nzc_eco/source/rtl/nzc_clock_gate.sv",
    "build/nzc_eco/source/rtl/nzc_reset_sync.sv",
    "build/nzc_eco/source/rtl/nzc_tile_coef_bank.sv",
    "build/nzc_eco/source/rtl/nzc_tile_compressor.sv",
    "build/nzc_eco/source/rtl/nzc_tile_adder_tree.sv",
    "build/nzc_eco/source/rtl/nzc_tile_multiplier.sv",
    "build/nzc_eco/source/rtl/nzc_tile.sv",
    "build/nzc_eco/source/rtl/nzc_sram_128x64.sv",
    "build/nzc_eco/source/rtl/nzc_delay_buffer.sv",
    "build/nzc_eco/source/rtl/nzc_halfband.sv",
    "build/nzc_eco/source/rtl/nzc_mixer.sv",
    "build/nzc_eco/source/rtl/nzc_feeder.sv",
    "build/nzc_eco/source/rtl/nzc_axi_slave.sv",
    "build/nzc_eco/source/rtl/nzc_regs.sv",
    "build/nzc_eco/source/rtl/nzc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nzc_tb",
    "files": [
      "build/nzc_eco/source/tb/nzc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/nzc_eco/source/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +delay=37 +cases=build/nzc_eco/source/tests/cases +sram_write_order",
      "+test=delay_zero +cases=build/nzc_eco/source/tests/cases +sram_write_order",
      "+test=delay_edges +cases=build/nzc_eco/source/tests/cases +sram_write_order",
      "+test=commit_all +cases=build/nzc_eco/source/tests/cases +sram_write_order",
      "+test=bursts +cases=build/nzc_eco/source/tests/cases +sram_write_order",
      "+test=saturate +cases=build/nzc_eco/source/tests/cases +sram_write_order",
      "+test=core_reset +cases=build/nzc_eco/source/tests/cases +sram_write_order",
      "+test=axi_reset +cases=build/nzc_eco/source/tests/cases +sram_write_order",
      "+test=both_resets +cases=build/nzc_eco/source/tests/cases +sram_write_order",
      "+test=axi_protocol +cases=build/nzc_eco/source/tests/cases +sram_write_order",
      "+test=rounding +cases=build/nzc_eco/source/tests/cases +sram_write_order",
      "+test=eco_traffic,eco_commit,eco_registers,eco_core_reset,eco_axi_reset,eco_both_resets,eco_slverr_commit,eco_commit_count +cases=build/nzc_eco/source/tests/cases +sram_write_order"
    ]
  },
  "spec": "build/nzc_eco/source/doc/specification.rst",
  "model": "build/nzc_eco/source/model/nzc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "nzc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nzc/config.mk",
    "sdc": [
      "constraints/nzc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

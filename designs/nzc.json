{
  "top": "nzc",
  "files": [
    "rtl/nzc_pkg.sv",
    "rtl/nzc_clock_gate.sv",
    "rtl/nzc_reset_sync.sv",
    "rtl/nzc_tile_coef_bank.sv",
    "rtl/nzc_tile_compressor.sv",
    "rtl/nzc_tile_adder_tree.sv",
    "rtl/nzc_tile_multiplier.sv",
    "rtl/nzc_tile.sv",
    "rtl/nzc_sram_128x64.sv",
    "rtl/nzc_delay_buffer.sv",
    "rtl/nzc_halfband.sv",
    "rtl/nzc_mixer.sv",
    "rtl/nzc_feeder.sv",
    "rtl/nzc_axi_slave.sv",
    "rtl/nzc_regs.sv",
    "rtl/nzc.sv"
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
      "tb/nzc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +delay=37 +sram_write_order",
      "+test=delay_zero +sram_write_order",
      "+test=delay_edges +sram_write_order",
      "+test=commit_all +sram_write_order",
      "+test=bursts +sram_write_order",
      "+test=saturate +sram_write_order",
      "+test=core_reset +sram_write_order",
      "+test=axi_reset,axi_reset_handshake +sram_write_order",
      "+test=both_resets +sram_write_order",
      "+test=axi_protocol +sram_write_order",
      "+test=rounding +sram_write_order",
      "+test=format_traffic,format_commit,format_registers,format_core_reset,format_axi_reset,format_both_resets,format_ctrl_reset_sweep,format_commit_reset_sweep,commit_core_reset,commit_count +sram_write_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nzc_model.py",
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

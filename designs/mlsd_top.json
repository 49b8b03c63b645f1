{
  "top": "mlsd_top",
  "files": [
    "rtl/mlsd_pkg.sv",
    "rtl/mlsd_clock_gate.sv",
    "rtl/mlsd_sync.sv",
    "rtl/mlsd_tile_input_buffer.sv",
    "rtl/mlsd_tile_symbol_read.sv",
    "rtl/mlsd_tile_bmu.sv",
    "rtl/mlsd_tile_survivor_select.sv",
    "rtl/mlsd_tile_register_exchange.sv",
    "rtl/mlsd_tile_output_buffer.sv",
    "rtl/mlsd_tile_table.sv",
    "rtl/mlsd_tile_control.sv",
    "rtl/mlsd_tile.sv",
    "rtl/mlsd_sample_input.sv",
    "rtl/mlsd_spine_row.sv",
    "rtl/mlsd_output_register.sv",
    "rtl/mlsd_core_control.sv",
    "rtl/mlsd_table_gen.sv",
    "rtl/mlsd_enable_core.sv",
    "rtl/mlsd_enable_fabric.sv",
    "rtl/mlsd_config_regs.sv",
    "rtl/mlsd_ahb_slave.sv",
    "rtl/mlsd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.903,
      "target_ns": 0.903
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mlsd_top_tb",
    "files": [
      "tb/mlsd_tb_pkg.sv",
      "tb/mlsd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=reset_core +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_fabric +seed=3",
      "+test=reset_min +seed=1 +sweep=rise",
      "+test=reset_min +seed=2 +sweep=fall",
      "+test=reconfig +seed=5",
      "+test=directed",
      "+test=idle_disable +seed=6",
      "+test=ahb +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mlsd_model.py",
  "macros": [
    "mlsd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mlsd_top/config.mk",
    "sdc": [
      "constraints/mlsd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 12.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "ulc_top",
  "files": [
    "rtl/ulc_pkg.sv",
    "rtl/ulc_beam_schedule.sv",
    "rtl/ulc_clock_gate.sv",
    "rtl/ulc_column_stepper.sv",
    "rtl/ulc_column_tree.sv",
    "rtl/ulc_complex_multiply.sv",
    "rtl/ulc_config.sv",
    "rtl/ulc_egress.sv",
    "rtl/ulc_index_sram.sv",
    "rtl/ulc_index_table.sv",
    "rtl/ulc_ingress.sv",
    "rtl/ulc_lanes.sv",
    "rtl/ulc_phasor_mul.sv",
    "rtl/ulc_phasor_rom.sv",
    "rtl/ulc_reset_pipe.sv",
    "rtl/ulc_sample_regs.sv",
    "rtl/ulc_sample_spine.sv",
    "rtl/ulc_tile.sv",
    "rtl/ulc_top.sv",
    "rtl/ulc_weight_banks.sv",
    "rtl/ulc_weight_bus.sv",
    "rtl/ulc_weight_gen.sv",
    "rtl/ulc_weight_stepper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ulc_tb",
    "files": [
      "tb/ulc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=resets",
      "+test=markers",
      "+test=configuration",
      "+test=arithmetic",
      "+test=meetings",
      "+test=reset_answers",
      "+test=scan_traffic",
      "+test=ready_disable"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ulc_model.py",
  "macros": [
    "fakeram7_2048x39",
    "ulc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ulc_top.mk",
    "sdc": [
      "constraints/ulc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_subcarrier",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "ulc_top",
  "files": [
    "build/eco/src/rtl/ulc_pkg.sv",
    "build/eco/src/rtl/ulc_beam_schedule.sv",
    "build/eco/src/rtl/ulc_clock_gate.sv",
    "build/eco/src/rtl/ulc_column_stepper.sv",
    "build/eco/src/rtl/ulc_column_tree.sv",
    "build/eco/src/rtl/ulc_complex_multiply.sv",
    "build/eco/src/rtl/ulc_config.sv",
    "build/eco/src/rtl/ulc_egress.sv",
    "build/eco/src/rtl/ulc_index_sram.sv",
    "build/eco/src/rtl/ulc_index_table.sv",
    "build/eco/src/rtl/ulc_ingress.sv",
    "build/eco/src/rtl/ulc_lanes.sv",
    "build/eco/src/rtl/ulc_phasor_mul.sv",
    "build/eco/src/rtl/ulc_phasor_rom.sv",
    "build/eco/src/rtl/ulc_reset_pipe.sv",
    "build/eco/src/rtl/ulc_sample_regs.sv",
    "build/eco/src/rtl/ulc_sample_spine.sv",
    "build/eco/src/rtl/ulc_tile.sv",
    "build/eco/src/rtl/ulc_top.sv",
    "build/eco/src/rtl/ulc_weight_banks.sv",
    "build/eco/src/rtl/ulc_weight_bus.sv",
    "build/eco/src/rtl/ulc_weight_gen.sv",
    "build/eco/src/rtl/ulc_weight_stepper.sv"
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
      "build/eco/src/tb/ulc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/ulc_model.py",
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

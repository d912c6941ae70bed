{
  "top": "fme_engine",
  "files": [
    "rtl/fme_pkg.sv",
    "rtl/fme_accumulator.sv",
    "rtl/fme_carry_save_adder.sv",
    "rtl/fme_clock_gate.sv",
    "rtl/fme_coefficient_path.sv",
    "rtl/fme_control.sv",
    "rtl/fme_engine.sv",
    "rtl/fme_fixed_multiply.sv",
    "rtl/fme_input_router.sv",
    "rtl/fme_lane_multiplier.sv",
    "rtl/fme_local_registers.sv",
    "rtl/fme_monomial_generator.sv",
    "rtl/fme_monomial_powers.sv",
    "rtl/fme_monomial_unit.sv",
    "rtl/fme_operand_feeder.sv",
    "rtl/fme_output_stream.sv",
    "rtl/fme_product_rows.sv",
    "rtl/fme_product_sum_rows.sv",
    "rtl/fme_reduction_tree.sv",
    "rtl/fme_reset_pipe.sv",
    "rtl/fme_sequencer.sv",
    "rtl/fme_sram.sv",
    "rtl/fme_tile.sv",
    "rtl/fme_tile_hold.sv",
    "rtl/fme_writeback.sv",
    "rtl/fme_writeback_collector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "aclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fme_tb",
    "files": [
      "tb/fme_tb_model_pkg.sv",
      "tb/fme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=m2l",
      "+test=operators",
      "+test=rounding",
      "+test=backpressure",
      "+test=phases",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=registers",
      "+test=illegal",
      "+test=traceless",
      "+test=completion"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fme_model.py",
  "macros": [
    "fakeram_256x128",
    "fme_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine.mk",
    "sdc": [
      "constraints/fme_engine.func.sdc",
      "constraints/fme_engine.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_m2l_cycles_per_batch",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst",
      "doc/interface.rst"
    ]
  }
}

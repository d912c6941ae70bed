{
  "top": "fme_tile",
  "files": [
    "rtl/fme_pkg.sv",
    "rtl/fme_clock_gate.sv",
    "rtl/fme_carry_save_adder.sv",
    "rtl/fme_lane_multiplier.sv",
    "rtl/fme_reduction_tree.sv",
    "rtl/fme_accumulator.sv",
    "rtl/fme_local_registers.sv",
    "rtl/fme_writeback.sv",
    "rtl/fme_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fme_tb",
    "files": [
      "rtl/fme_coefficient_path.sv",
      "rtl/fme_control.sv",
      "rtl/fme_engine.sv",
      "rtl/fme_fixed_multiply.sv",
      "rtl/fme_input_router.sv",
      "rtl/fme_monomial_generator.sv",
      "rtl/fme_monomial_powers.sv",
      "rtl/fme_monomial_unit.sv",
      "rtl/fme_operand_feeder.sv",
      "rtl/fme_output_stream.sv",
      "rtl/fme_product_rows.sv",
      "rtl/fme_product_sum_rows.sv",
      "rtl/fme_reset_pipe.sv",
      "rtl/fme_sequencer.sv",
      "rtl/fme_sram.sv",
      "rtl/fme_tile_hold.sv",
      "rtl/fme_writeback_collector.sv",
      "tb/fme_tb_model_pkg.sv",
      "tb/fme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=m2l",
      "+test=operators",
      "+test=rounding",
      "+test=backpressure",
      "+test=levels",
      "+test=phases +aclk_phase=0",
      "+test=phases +aclk_phase=1",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fme_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/fme_tile.func.sdc",
      "constraints/fme_tile.shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst"
    ]
  }
}

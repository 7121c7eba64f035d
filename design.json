{
  "top": "aquifer_tf",
  "files": [
    "rtl/tf_pkg.sv",
    "rtl/tf_const_pkg.sv",
    "rtl/tf_accumulator.sv",
    "rtl/tf_axial_unit.sv",
    "rtl/tf_bist.sv",
    "rtl/tf_bist_compare.sv",
    "rtl/tf_circle_solver.sv",
    "rtl/tf_clock_gate.sv",
    "rtl/tf_clock_mux.sv",
    "rtl/tf_cordic.sv",
    "rtl/tf_field16.sv",
    "rtl/tf_input.sv",
    "rtl/tf_line_fit.sv",
    "rtl/tf_line_solve.sv",
    "rtl/tf_mult.sv",
    "rtl/tf_mult_add.sv",
    "rtl/tf_output.sv",
    "rtl/tf_reciprocal.sv",
    "rtl/tf_reg_core.sv",
    "rtl/tf_reg_port.sv",
    "rtl/tf_reset_sync.sv",
    "rtl/tf_round16.sv",
    "rtl/tf_saturate.sv",
    "rtl/tf_sram.sv",
    "rtl/tf_stereo_unit.sv",
    "rtl/tf_sync.sv",
    "rtl/tf_table_access.sv",
    "rtl/tf_table_unit.sv",
    "rtl/aquifer_tf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "reg_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aquifer_tf_tb",
    "files": [
      "tb/aquifer_tf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 9,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=close",
      "+test=degenerate",
      "+test=regs",
      "+test=update",
      "+test=core_reset",
      "+test=reg_reset",
   "+test=track_reset",
      "+test=bist",
      "+test=bist_traffic"
    ],
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/aquifer_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "attribute_setup",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/divider_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x256.sv",
    "rtl/clock_reset.sv",
    "rtl/fp_add.sv",
    "rtl/fp_mul_lane.sv",
    "rtl/reciprocal.sv",
    "rtl/position_table.sv",
    "rtl/vertex_input.sv",
    "rtl/triangle_input.sv",
    "rtl/setup_front.sv",
    "rtl/lane_scheduler.sv",
    "rtl/setup_back.sv",
    "rtl/param_write.sv",
    "rtl/param_buffer.sv",
    "rtl/quad_fetch.sv",
    "rtl/triangle_buffer.sv",
    "rtl/plane_port.sv",
    "rtl/axi_regs.sv",
    "rtl/attribute_setup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.893,
      "target_ns": 0.893
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "attribute_setup_tb",
    "files": [
      "model/attribute_setup_arith.sv",
      "model/attribute_setup_model.sv",
      "tb/attribute_setup_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/arith_vectors.hex",
      "tests/cases/setup_vectors.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=inorder +seed=2",
      "+test=random +seed=3",
      "+test=special +seed=4",
      "+test=vertices +seed=5",
      "+test=collide +seed=6",
      "+test=registers +seed=7",
      "+test=core_reset +seed=8",
      "+test=axi_reset +seed=9",
      "+test=backpressure +seed=10",
      "+test=random +seed=11",
      "+test=backpressure +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": [
    "model/attribute_setup_arith.sv",
    "model/attribute_setup_model.sv"
  ],
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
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

{
  "top": "ifma_lane",
  "files": [
    "rtl/ifma_clock_gate.v",
    "rtl/ifma_booth_encoder.v",
    "rtl/ifma_partial_products.v",
    "rtl/ifma_csa_row.v",
    "rtl/ifma_compressor_level.v",
    "rtl/ifma_carry_network.v",
    "rtl/ifma_half_select.v",
    "rtl/ifma_merge.v",
    "rtl/ifma_forward_buffer.v",
    "rtl/ifma_adder.v",
    "rtl/ifma_lane.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": null,
  "bench": {
    "top": "ifma_tb",
    "files": [
      "rtl/ifma_spine_column.v",
      "rtl/ifma_issue_control.v",
      "rtl/ifma_forward_table.v",
      "rtl/ifma_axi_regs.v",
      "rtl/ifma.v",
      "tb/ifma_model.sv",
      "tb/ifma_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=power_virus",
      "+test=rotating_tags",
      "+test=issue_hold",
      "+test=lanes_masks",
      "+test=corners",
      "+test=bubbles",
      "+test=reset_handshake",
      "+test=reset_lengths",
      "+test=axi_registers",
      "+test=external_writes",
      "+test=random"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/ifma_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ifma_lane/setup.tcl",
    "sdc": [
      "constraints/ifma_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

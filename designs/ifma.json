{
  "top": "ifma",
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
    "rtl/ifma_lane.v",
    "rtl/ifma_spine_column.v",
    "rtl/ifma_issue_control.v",
    "rtl/ifma_forward_table.v",
    "rtl/ifma_axi_regs.v",
    "rtl/ifma.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "axi_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ifma_tb",
    "files": [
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
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ifma_model.sv",
  "macros": [
    "ifma_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ifma/setup.tcl",
    "sdc": [
      "constraints/ifma_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "albula_dmr",
  "files": [
    "rtl/dmr_basis_table.sv",
    "rtl/dmr_clock_gate.sv",
    "rtl/dmr_sram_256x128.sv",
    "rtl/dmr_sram_64x256.sv",
    "rtl/dmr_reset_sync.sv",
    "rtl/dmr_metal_tie.sv",
    "rtl/dmr_bracket.sv",
    "rtl/dmr_horizontal_eval.sv",
    "rtl/dmr_gray_interp.sv",
    "rtl/dmr_output_stage.sv",
    "rtl/dmr_column_window.sv",
    "rtl/dmr_exception_unit.sv",
    "rtl/dmr_pixel_pipe.sv",
    "rtl/dmr_axi_slave.sv",
    "rtl/dmr_regfile.sv",
    "rtl/dmr_mem_access.sv",
    "rtl/dmr_vertical_eval.sv",
    "rtl/albula_dmr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.777778,
      "target_ns": 1.777778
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
    "top": "albula_dmr_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/dmr_reference.sv",
      "tb/albula_dmr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=vectors +case=basic,height1,height3,outliers",
      "+test=vectors +case=nodes,node_order,unsorted,full_list",
      "+test=vectors +case=malformed",
      "+test=reset_axi +seed=1",
      "+test=reset_traffic +seed=2",
      "+test=settings +seed=3",
      "+test=clamps +seed=11",
      "+test=exceptions +seed=4",
      "+test=frames +seed=5",
      "+test=tall +seed=6"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/albula_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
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

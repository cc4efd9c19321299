{
  "top": "pgp_top",
  "files": [
    "rtl/pgp_pkg.sv",
    "rtl/pgp_sync.sv",
    "rtl/pgp_reset_sync.sv",
    "rtl/pgp_clock_gate.sv",
    "rtl/pgp_sram_256x128.sv",
    "rtl/pgp_splitter_table.sv",
    "rtl/pgp_search_lane.sv",
    "rtl/pgp_dim.sv",
    "rtl/pgp_lane_fifo.sv",
    "rtl/pgp_allocator.sv",
    "rtl/pgp_bank.sv",
    "rtl/pgp_line_picker.sv",
    "rtl/pgp_buf.sv",
    "rtl/pgp_reset_tree.sv",
    "rtl/pgp_tuple_input.sv",
    "rtl/pgp_rowid_delay.sv",
    "rtl/pgp_cell_join.sv",
    "rtl/pgp_line_output.sv",
    "rtl/pgp_reg_block.sv",
    "rtl/pgp_ctrl_core.sv",
    "rtl/pgp_ctrl_port.sv",
    "rtl/pgp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pgp_tb",
    "files": [
      "tb/pgp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=skewed",
      "+test=stalls",
      "+test=registers",
      "+test=drain",
      "+test=core_reset",
      "+test=port_reset",
      "+test=min_resets +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=drain +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pgp_model.py",
  "macros": [
    "fakeram_256x128",
    "pgp_dim",
    "pgp_buf"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pgp_top.tcl",
    "sdc": [
      "constraints/pgp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
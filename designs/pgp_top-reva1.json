{
  "top": "pgp_top",
  "files": [
    "build/eco/reva1/rtl/pgp_pkg.sv",
    "build/eco/reva1/rtl/pgp_sync.sv",
    "build/eco/reva1/rtl/pgp_reset_sync.sv",
    "build/eco/reva1/rtl/pgp_clock_gate.sv",
    "build/eco/reva1/rtl/pgp_sram_256x128.sv",
    "build/eco/reva1/rtl/pgp_splitter_table.sv",
    "build/eco/reva1/rtl/pgp_search_lane.sv",
    "build/eco/reva1/rtl/pgp_dim.sv",
    "build/eco/reva1/rtl/pgp_lane_fifo.sv",
    "build/eco/reva1/rtl/pgp_allocator.sv",
    "build/eco/reva1/rtl/pgp_bank.sv",
    "build/eco/reva1/rtl/pgp_line_picker.sv",
    "build/eco/reva1/rtl/pgp_buf.sv",
    "build/eco/reva1/rtl/pgp_reset_tree.sv",
    "build/eco/reva1/rtl/pgp_tuple_input.sv",
    "build/eco/reva1/rtl/pgp_rowid_delay.sv",
    "build/eco/reva1/rtl/pgp_cell_join.sv",
    "build/eco/reva1/rtl/pgp_line_output.sv",
    "build/eco/reva1/rtl/pgp_reg_block.sv",
    "build/eco/reva1/rtl/pgp_ctrl_core.sv",
    "build/eco/reva1/rtl/pgp_ctrl_port.sv",
    "build/eco/reva1/rtl/pgp_top.sv"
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
      "build/eco/revb/tb/pgp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +revision=A1",
      "+test=skewed +revision=A1",
      "+test=stalls +revision=A1",
      "+test=registers +revision=A1",
      "+test=drain +revision=A1",
      "+test=core_reset +revision=A1",
      "+test=port_reset +revision=A1",
      "+test=min_resets +verilator+rand+reset+2 +verilator+seed+2 +revision=A1",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+2 +revision=A1",
      "+test=random +seed=1 +revision=A1",
      "+test=random +seed=2 +revision=A1",
      "+test=drain +seed=2 +revision=A1"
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

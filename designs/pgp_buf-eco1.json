{
  "top": "pgp_buf",
  "files": [
    "build/eco/revb/rtl/pgp_pkg.sv",
    "build/eco/revb/rtl/pgp_clock_gate.sv",
    "build/eco/revb/rtl/pgp_sram_256x128.sv",
    "build/eco/revb/rtl/pgp_lane_fifo.sv",
    "build/eco/revb/rtl/pgp_allocator.sv",
    "build/eco/revb/rtl/pgp_bank.sv",
    "build/eco/revb/rtl/pgp_line_picker.sv",
    "build/eco/revb/rtl/pgp_buf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pgp_tb",
    "files": [
      "build/eco/revb/rtl/pgp_sync.sv",
      "build/eco/revb/rtl/pgp_reset_sync.sv",
      "build/eco/revb/rtl/pgp_splitter_table.sv",
      "build/eco/revb/rtl/pgp_search_lane.sv",
      "build/eco/revb/rtl/pgp_dim.sv",
      "build/eco/revb/rtl/pgp_reset_tree.sv",
      "build/eco/revb/rtl/pgp_tuple_input.sv",
      "build/eco/revb/rtl/pgp_rowid_delay.sv",
      "build/eco/revb/rtl/pgp_cell_join.sv",
      "build/eco/revb/rtl/pgp_line_output.sv",
      "build/eco/revb/rtl/pgp_reg_block.sv",
      "build/eco/revb/rtl/pgp_ctrl_core.sv",
      "build/eco/revb/rtl/pgp_ctrl_port.sv",
      "build/eco/revb/rtl/pgp_top.sv",
      "build/eco/revb/tb/pgp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +revision=B",
      "+test=skewed +revision=B",
      "+test=stalls +revision=B",
      "+test=registers +revision=B",
      "+test=drain +revision=B",
      "+test=core_reset +revision=B",
      "+test=port_reset +revision=B",
      "+test=min_resets +verilator+rand+reset+2 +verilator+seed+2 +revision=B",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+2 +revision=B",
      "+test=random +seed=1 +revision=B",
      "+test=random +seed=2 +revision=B",
      "+test=drain +seed=2 +revision=B"
    ],
    "instance": "dut.u_buf"
  },
  "spec": "doc/spec.rst",
  "model": "model/pgp_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pgp_buf.tcl",
    "sdc": [
      "constraints/pgp_buf_func.sdc"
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

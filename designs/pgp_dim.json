{
  "top": "pgp_dim",
  "files": [
    "rtl/pgp_pkg.sv",
    "rtl/pgp_clock_gate.sv",
    "rtl/pgp_splitter_table.sv",
    "rtl/pgp_search_lane.sv",
    "rtl/pgp_dim.sv"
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
      "tb/models/fakeram_256x128.sv",
      "rtl/pgp_sync.sv",
      "rtl/pgp_reset_sync.sv",
      "rtl/pgp_sram_256x128.sv",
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
      "rtl/pgp_top.sv",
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
    ],
    "instance": "dut.u_dim0"
  },
  "spec": "doc/spec.rst",
  "model": "model/pgp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pgp_dim.tcl",
    "sdc": [
      "constraints/pgp_dim_func.sdc"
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
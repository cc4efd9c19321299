// ============================================================================
// files.f : RTL source order of the slice
// ============================================================================

// shared sizes
rtl/pgp_pkg.sv

// wrappers
rtl/pgp_sync.sv
rtl/pgp_reset_sync.sv
rtl/pgp_clock_gate.sv
rtl/pgp_sram_256x128.sv

// dimension partition
rtl/pgp_splitter_table.sv
rtl/pgp_search_lane.sv
rtl/pgp_dim.sv

// buffer partition
rtl/pgp_lane_fifo.sv
rtl/pgp_allocator.sv
rtl/pgp_bank.sv
rtl/pgp_line_picker.sv
rtl/pgp_buf.sv

// top level
rtl/pgp_reset_tree.sv
rtl/pgp_tuple_input.sv
rtl/pgp_rowid_delay.sv
rtl/pgp_cell_join.sv
rtl/pgp_line_output.sv
rtl/pgp_reg_block.sv
rtl/pgp_ctrl_core.sv
rtl/pgp_ctrl_port.sv
rtl/pgp_top.sv

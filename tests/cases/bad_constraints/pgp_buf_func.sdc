# ============================================================================
# pgp_buf_func.sdc : constraints of the bad placement case
# ============================================================================

create_clock -name core_clk -period 888 [get_ports core_clk]

# a port that the buffer partition does not have
set_input_delay 375 -clock core_clk [get_ports lane_ready]

# inputs are timed, outputs are left without a delay
set_input_delay 375 -clock core_clk [get_ports {lane_* line_ready ctl_* rst_n}]

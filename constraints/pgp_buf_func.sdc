# ============================================================================
# pgp_buf_func.sdc : buffer partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 888 [get_ports core_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is registered in the top, so an input arrives after the top's
# clock-to-output and wire, and an output leaves time for the wire and setup.
# The least clock-to-output of a top register at FF is 22 ps (SDFHx1, SLVT),
# so an input changes no earlier than input_min after the clock. The top
# times each input against this partition's fast view, where both clocks
# are known, and pads there what its own skew takes.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set input_min 20

# Lanes in, credits out
set lane_inputs [get_ports {lane_valid[*] lane_tuple[*] lane_cell[*]}]
set_input_delay  {*}$core -max 375 $lane_inputs
set_input_delay  {*}$core -min $input_min $lane_inputs
set_output_delay {*}$core -max 290 [get_ports {lane_credit[*]}]
set_output_delay {*}$core -min   0 [get_ports {lane_credit[*]}]

# Lines out
set line_outputs [get_ports {line_valid line_data[*] line_cell[*] line_keep[*]}]
set_input_delay  {*}$core -max 375 [get_ports line_ready]
set_input_delay  {*}$core -min $input_min [get_ports line_ready]
set_output_delay {*}$core -max 290 $line_outputs
set_output_delay {*}$core -min   0 $line_outputs

# Drain and status
set sts_outputs [get_ports {sts_draining sts_empty sts_lost[*]}]
set_input_delay  {*}$core -max 375 [get_ports ctl_drain]
set_input_delay  {*}$core -min $input_min [get_ports ctl_drain]
set_output_delay {*}$core -max 290 $sts_outputs
set_output_delay {*}$core -min   0 $sts_outputs

# Reset tree and scan
set test_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$core -max 375 $test_inputs
set_input_delay  {*}$core -min $input_min $test_inputs
set_output_delay {*}$core -max 290 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min   0 [get_ports {scan_out[*]}]

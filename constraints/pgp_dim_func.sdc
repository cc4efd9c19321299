# ============================================================================
# pgp_dim_func.sdc : dimension partition, functional mode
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

# Keys in, results out
set key_inputs  [get_ports {key_valid[*] key_in[*]}]
set res_outputs [get_ports {res_valid[*] res_key[*] res_index[*]}]
set_input_delay  {*}$core -max 375 $key_inputs
set_input_delay  {*}$core -min $input_min $key_inputs
set_output_delay {*}$core -max 290 $res_outputs
set_output_delay {*}$core -min   0 $res_outputs

# Splitter access
set spl_inputs [get_ports {spl_write spl_addr[*] spl_wdata[*]}]
set_input_delay  {*}$core -max 375 $spl_inputs
set_input_delay  {*}$core -min $input_min $spl_inputs
set_output_delay {*}$core -max 290 [get_ports {spl_rdata[*]}]
set_output_delay {*}$core -min   0 [get_ports {spl_rdata[*]}]

# Reset tree and scan
set test_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$core -max 375 $test_inputs
set_input_delay  {*}$core -min $input_min $test_inputs
set_output_delay {*}$core -max 290 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min   0 [get_ports {scan_out[*]}]

# ============================================================================
# pgp_top_shift.sdc : slice top level, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name cfg_clk  -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every register shifts from its scan input
set_case_analysis 1 [get_ports scan_en]

# Both resets are held off while the chains shift, so that the reset
# synchronizers keep their state and the gated handshake outputs follow
# their registers
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg  [at_mean_arrival cfg_clk]

# Scan ports, whose chain 15 holds the cfg_clk registers and the others core_clk
set core_scan_inputs  [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs  {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 2000 $core_scan_inputs
set_input_delay  {*}$core -min    0 $core_scan_inputs
set_output_delay {*}$core -max 2000 $core_scan_outputs
set_output_delay {*}$core -min    0 $core_scan_outputs
set_input_delay  {*}$cfg  -max 2000 [get_ports {scan_in[15]}]
set_input_delay  {*}$cfg  -min    0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg  -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg  -min    0 [get_ports {scan_out[15]}]

# Functional ports keep their clocks at the shift budget
set core_inputs  [get_ports {tin_valid tin_data[*] tin_keep[*] lout_ready core_rst_n}]
set core_outputs [get_ports {tin_ready lout_valid lout_data[*] lout_cell[*] lout_keep[*]}]
set_input_delay  {*}$core -max 2000 $core_inputs
set_input_delay  {*}$core -min    0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min    0 $core_outputs

set cfg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] cfg_rst_n}]
set cfg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$cfg -max 2000 $cfg_inputs
set_input_delay  {*}$cfg -min    0 $cfg_inputs
set_output_delay {*}$cfg -max 2000 $cfg_outputs
set_output_delay {*}$cfg -min    0 $cfg_outputs

# ----------------------------------------------------------------------------
# Crossings between core_clk and cfg_clk
# ----------------------------------------------------------------------------

# The two shift clocks come from separate pins and are not balanced against
# each other. No chain crosses between them, so the functional crossings are
# bounded to one core period and have no hold check, as in functional mode.
set_max_delay 888 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

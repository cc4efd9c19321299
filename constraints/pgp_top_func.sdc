# ============================================================================
# pgp_top_func.sdc : slice top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period  888 [get_ports core_clk]
create_clock -name cfg_clk  -period 4000 [get_ports cfg_clk]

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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg  [at_mean_arrival cfg_clk]

# Tuple input
set tin_inputs [get_ports {tin_valid tin_data[*] tin_keep[*]}]
set_input_delay  {*}$core -max 445 $tin_inputs
set_input_delay  {*}$core -min   0 $tin_inputs
set_output_delay {*}$core -max 445 [get_ports tin_ready]
set_output_delay {*}$core -min   0 [get_ports tin_ready]

# Line output
set lout_outputs [get_ports {lout_valid lout_data[*] lout_cell[*] lout_keep[*]}]
set_input_delay  {*}$core -max 311 [get_ports lout_ready]
set_input_delay  {*}$core -min   0 [get_ports lout_ready]
set_output_delay {*}$core -max 311 $lout_outputs
set_output_delay {*}$core -min   0 $lout_outputs

# Register port
set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$cfg -max 1800 $reg_inputs
set_input_delay  {*}$cfg -min    0 $reg_inputs
set_output_delay {*}$cfg -max 1800 $reg_outputs
set_output_delay {*}$cfg -min    0 $reg_outputs

# Scan ports, whose chain 15 holds the cfg_clk registers and the others core_clk
set core_scan_inputs  [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs  {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 445 $core_scan_inputs
set_input_delay  {*}$core -min   0 $core_scan_inputs
set_output_delay {*}$core -max 445 $core_scan_outputs
set_output_delay {*}$core -min   0 $core_scan_outputs
set_input_delay  {*}$cfg  -max 445 [get_ports {scan_in[15]}]
set_input_delay  {*}$cfg  -min   0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg  -max 445 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg  -min   0 [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set resets [get_ports {core_rst_n cfg_rst_n}]

# The reset pins are asynchronous. They set the reset synchronizers and force
# tin_ready and lout_valid low without a clock, so these paths are bounded to
# one core period instead of a clock edge, and have no hold check.
set_max_delay 888 -ignore_clock_latency -from $resets -to [all_registers -async_pins]
set_max_delay 888 -ignore_clock_latency -from $resets -to [get_ports {tin_ready lout_valid}]
set_false_path -hold -from $resets

# The register port reset also forces reg_ack low; a core reset lowers it only
# at a cfg_clk edge, from registers. Its 1.8 ns output budget leaves no room
# under a one-period bound at the port, so that gate is bounded at the port's
# driver by the flat timing check, where the bound may cut other paths.

# ----------------------------------------------------------------------------
# Crossings between core_clk and cfg_clk
# ----------------------------------------------------------------------------

# The register handshake crosses through two-stage synchronizers, and its
# address, data and read data are held while the synchronized request or
# acknowledge is up. Each crossing is bounded to one core period so that the
# held words settle before the qualifying edge, and has no hold check.
set_max_delay 888 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

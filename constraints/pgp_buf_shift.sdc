# ============================================================================
# pgp_buf_shift.sdc : buffer partition, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 5000 [get_ports core_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every register shifts from its scan input
set_case_analysis 1 [get_ports scan_en]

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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Every port at the top's shift budget. An input changes no earlier than a
# top register's least clock-to-output at FF, as in functional mode.
set input_min 20
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay  {*}$core -max 2000 $inputs
set_input_delay  {*}$core -min $input_min $inputs
set_output_delay {*}$core -max 2000 $outputs
set_output_delay {*}$core -min    0 $outputs

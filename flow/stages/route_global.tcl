# ============================================================================
# route_global.tcl : global route and repair on its estimates
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build_dir/5_1_cts.odb
read_timing_corners
set_layers

# the stage stops on any overflow, which detailed routing would not clear
global_route -congestion_report_file $report_dir/5_2_grt_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_clocked_scene {estimate_parasitics -global_routing}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold {estimate_parasitics -global_routing}
repair_input_hold {estimate_parasitics -global_routing}
buffer_bare_ports $port_buffer
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_2_grt_congestion.rpt

estimate_parasitics -global_routing
report_stage 5_2_grt
save_stage 5_2_grt

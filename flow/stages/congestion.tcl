# ============================================================================
# congestion.tcl : trial global route of the placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build_dir/5_place.odb
read_timing
set_timing_scene
set_layers

# the route is thrown away; only its overflow and hot spots are kept
global_route -allow_congestion -congestion_report_file $report_dir/5_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 5_congestion

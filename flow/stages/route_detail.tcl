# ============================================================================
# route_detail.tcl : detailed route and antenna check
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build_dir/5_2_grt.odb
read_timing_corners
set_clocked_scene {estimate_parasitics -global_routing}
set_layers

detailed_route -output_drc $report_dir/5_3_route_drc.rpt -verbose 1

check_antennas -report_file $report_dir/5_3_route_antenna.rpt

if {[info exists clock_trim_clocks]} {
  source [file dirname [info script]]/clock_trim.tcl
}

report_stage 5_3_route 0
save_stage 5_3_route

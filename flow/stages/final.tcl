# ============================================================================
# final.tcl : fill, final database and extracted timing
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build_dir/5_3_route.odb
read_timing_corners

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $filler_cells
connect_supplies
check_placement -verbose

save_stage 6_final
write_verilog $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
set_clocked_scene [list read_spef $build_dir/6_final.spef]
report_stage 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_limits.txt

# ============================================================================
# place_global.tcl : timing-driven global placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build_dir/3_pdn.odb
read_timing
set_timing_scene
set_layers

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# placed before the stitch, so that the spare flops join the chains by location
source $flow_dir/stages/spares.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $flow_dir/stages/scan_stitch.tcl

estimate_parasitics -placement
report_stage 4_place_global
save_stage 4_place_global
write_verilog $build_dir/4_place_global.v

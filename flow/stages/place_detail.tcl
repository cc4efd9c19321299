# ============================================================================
# place_detail.tcl : electrical repair and detailed placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build_dir/4_place_global.odb
read_timing
set_timing_scene
set_layers

# every port that switches gets a buffer of its own, placed at the pin
buffer_ports

estimate_parasitics -placement
repair_design

detailed_placement

# spares and their ties keep their legal places from here on
set spare_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spare_count
  }
}
puts "spares: $spare_count cells fixed"

optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 5_place
save_stage 5_place
write_verilog $build_dir/5_place.v

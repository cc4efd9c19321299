# ============================================================================
# pdn.tcl : power grid of a partition, pins on its top supply layer
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $pdn_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# the SRAM supply pins are M4 bars across the whole macro, joined by the
# core's M5 straps passing over it
if {[llength [sram_instances]] > 0} {
  define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $macro_halo
  add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen

report_stage 3_pdn 0
save_stage 3_pdn

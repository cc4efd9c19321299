# ============================================================================
# pdn_top.tcl : power grid of the top, M9 down to the partitions' M6 pins
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

proc connect_layers {grid lower upper} {
  global pdn_cut_pitch
  foreach {from to pitch} $pdn_cut_pitch {
    if {$from eq $lower && $to eq $upper} {
      add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $pitch
      return
    }
  }
  add_pdn_connect -grid $grid -layers [list $lower $upper]
}

# ----------------------------------------------------------------------------
# Top cells and straps
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $pdn_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

connect_layers core M1 M2
connect_layers core M2 M5
connect_layers core M5 M6
connect_layers core M6 M7
connect_layers core M7 M8
connect_layers core M8 M9

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# the M7 straps cross each partition's M6 pins
define_pdn_grid -name partitions -macro -cells $block_masters -voltage_domains CORE -halo $macro_halo
connect_layers partitions M6 M7

pdngen

report_stage 3_pdn 0
save_stage 3_pdn

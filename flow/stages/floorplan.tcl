# ============================================================================
# floorplan.tcl : outline, macros, pins, taps and scan swap
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_physical
read_timing
read_verilog $build_dir/1_synth.v
link_design $level
set_timing_scene

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site $site

foreach {layer x_offset x_pitch y_offset y_pitch} $track_grid {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach offset $m2_track_offsets {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch $row_height
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# each macro goes to the slot of its master and index, the index being the
# first number in its name (bank or dimension)
proc macro_index {inst} {
  if {[regexp {(\d+)} [$inst getName] -> index]} {
    return $index
  }
  return 0
}

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set slot [lsearch -inline -index 1 [lsearch -all -inline -index 0 $macro_slots $master] [macro_index $inst]]
  if {$slot eq ""} {
    error "no slot for macro [$inst getName] ($master)"
  }
  lassign $slot master index x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != [llength $macro_slots]} {
  error "$placed macros for [llength $macro_slots] slots"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# one note a pin for the snap onto its track
suppress_message PPL 70
source $build_dir/pins.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

lassign [expr {[info exists macro_halo] ? $macro_halo : {0 0}}] halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# short rows beside macros can come out with no tap, so every row without
# one gets a tap at its west end
set block [ord::get_db_block]
set tap_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend tap_rows $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $tap_rows [$box yMin]]} {
    foreach x [dict get $tap_rows [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_master] TAP_ROW_[incr added]]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
  }
}
puts "taps added to bare rows: $added"

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------

source $flow_dir/stages/scan_swap.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

report_stage 2_floorplan 0
save_stage 2_floorplan

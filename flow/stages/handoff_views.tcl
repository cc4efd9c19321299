# ============================================================================
# handoff_views.tcl : LEF and Liberty views of the routed top
# ============================================================================

source [file dirname [info script]]/setup.tcl

set source_dir $::env(HANDOFF_SOURCE)
read_db $source_dir/6_final.odb

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The top is an L, so the outline is cut into bands between its corner
# heights and only the L is blocked up to the top routing layer. A LEF
# outline is a rectangle, and the writer itself blocks the notch on every
# layer, supply layers included.
proc outline_bands {def_file} {
  set handle [open $def_file]
  set text ""
  while {[gets $handle line] >= 0} {
    if {[string match DIEAREA* $line]} {
      set text $line
      break
    }
  }
  close $handle
  set points [regexp -all -inline {\(\s*-?\d+\s+-?\d+\s*\)} $text]
  set vertices [lmap point $points {string trim $point "() "}]
  if {[llength $vertices] == 2} {
    lassign [lindex $vertices 0] x0 y0
    lassign [lindex $vertices 1] x1 y1
    set vertices [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1] [list $x1 $y0]]
  }
  set heights [lsort -integer -unique [lmap vertex $vertices {lindex $vertex 1}]]
  set bands {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    foreach start $vertices end [concat [lrange $vertices 1 end] [list [lindex $vertices 0]]] {
      lassign $start xa ya
      lassign $end xb yb
      if {$xa == $xb && $middle > min($ya, $yb) && $middle < max($ya, $yb)} {
        lappend crossings $xa
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend bands [list $left $low $right $high]
    }
  }
  return $bands
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

if {![info exists ::env(CORNER)]} {
  set block [ord::get_db_block]
  set top_layer [[ord::get_db_tech] findLayer [lindex $routing_layers 1]]
  set bands [outline_bands $source_dir/6_final.def]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    foreach band $bands {
      odb::dbObstruction_create $block $layer {*}$band
    }
    if {$layer eq $top_layer} {
      break
    }
  }
  write_abstract_lef $::env(HANDOFF_OUT)/$level.lef
  exit
}

# ----------------------------------------------------------------------------
# Liberty, one corner a session
# ----------------------------------------------------------------------------

set corner $::env(CORNER)
foreach {name tag temperature} $view_corners {
  if {$name eq $corner} {
    set corner_tag $tag
  }
}
foreach lib [corner_libs $corner_tag] {
  read_liberty $lib
}
read_liberty $sram_lib
foreach {block folder} $::env(HANDOFF_BLOCKS) {
  read_liberty $folder/${block}_$corner.lib
}

# The driving cell names the slow library and would add its delay to every
# arc, so the view is made from the constraints without it, as the
# partitions' views are.
set view_sdc $build_dir/view_$corner.sdc
set source [open $::env(SDC_FUNC)]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

set ::env(SDC_FUNC) $view_sdc
set_clocked_scene [list read_spef $source_dir/6_final.spef]
write_timing_model -library_name ${level}_$corner $::env(HANDOFF_OUT)/${level}_$corner.lib

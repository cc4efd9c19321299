# ============================================================================
# abstract.tcl : LEF and Liberty views of a routed partition
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build_dir/6_final.odb

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

# every layer up to the partition's top one is blocked over the whole die,
# so the top crosses a partition only above it
if {![info exists ::env(CORNER)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set top_layer [[ord::get_db_tech] findLayer [lindex $routing_layers 1]]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    if {$layer eq $top_layer} {
      break
    }
  }
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  exit
}

# ----------------------------------------------------------------------------
# Liberty, one corner a session
# ----------------------------------------------------------------------------

# With several corners loaded, every view would get the slow corner's clock
# to output. set_driving_cell names the slow library and would add its drive
# to every arc of the view, so the view is made from the SDC without it.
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

set source [open $::env(SDC_FUNC)]
set view_sdc $build_dir/abstract_$corner.sdc
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

set ::env(SDC_FUNC) $view_sdc
set_clocked_scene [list read_spef $build_dir/6_final.spef]
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib

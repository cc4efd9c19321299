# ============================================================================
# handoff_sdc.tcl : stand-alone constraints of one mode from the timer
# ============================================================================

source [file dirname [info script]]/setup.tcl

set source_dir $::env(HANDOFF_SOURCE)
set mode       $::env(HANDOFF_MODE)
read_db $source_dir/6_final.odb

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

define_corners {*}[lmap {name tag temperature} $view_corners {set name}]
foreach {name tag temperature} $view_corners {
  foreach lib [corner_libs $tag] {
    read_liberty -corner $name $lib
  }
  read_liberty -corner $name $sram_lib
  foreach {block folder} $::env(HANDOFF_BLOCKS) {
    read_liberty -corner $name $folder/${block}_$name.lib
  }
}
read_spef $source_dir/6_final.spef

# ----------------------------------------------------------------------------
# Constraints with the budgets resolved
# ----------------------------------------------------------------------------

# With the tree flag set, every port budget takes the register nearest the
# mean clock arrival at all three corners as its reference pin
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)
set_propagated_clock [all_clocks]

set raw_sdc $build_dir/${level}_$mode.raw.sdc
write_sdc -digits 4 $raw_sdc

# The timer's comments and the library of the driving cell are dropped, so
# that the file reads alike at every corner
set source [open $raw_sdc]
set target [open $::env(HANDOFF_SDC_OUT) w]
puts $target "# [string repeat = 76]"
puts $target "# [file tail $::env(HANDOFF_SDC_OUT)] : $level, $mode mode, budgets resolved"
puts $target "# [string repeat = 76]"
puts $target ""
foreach line [split [read $source] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  regsub {\s-library\s+\S+} $line "" line
  puts $target $line
}
close $source
close $target

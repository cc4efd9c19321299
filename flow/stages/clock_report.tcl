# ============================================================================
# clock_report.tcl : insertion delay and skew at the registers
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build_dir/6_final.odb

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
foreach block $block_masters {
  read_liberty $::env(BUILD_ROOT)/$block/${block}_$corner.lib
}
set_clocked_scene [list read_spef $build_dir/6_final.spef]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late rising arrival at each register's clock pin, in ps from the clock
# port. A partition's registers count as its clock pin's arrival plus their
# own arrivals from the partition's report of the same corner.
proc partition_latency {master corner} {
  set file [open $::env(BUILD_ROOT)/$master/reports/clock_$corner.json]
  set text [read $file]
  close $file
  regexp {"min_ps": ([-0-9.]+)} $text -> low
  regexp {"mean_ps": ([-0-9.]+)} $text -> mean
  regexp {"max_ps": ([-0-9.]+)} $text -> high
  regexp {"registers": ([0-9]+)} $text -> count
  list $low $mean $high $count
}

set lines {}
set records {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set low 1e9
  set high -1e9
  set sum 0.0
  set count 0
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [[get_cells -of_objects $pin] cell]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
      continue
    }
    set master [get_name $cell]
    if {$master in $block_masters} {
      lassign [partition_latency $master $corner] inner_low inner_mean inner_high inner_count
      set low [expr {min($low, $arrival + $inner_low)}]
      set high [expr {max($high, $arrival + $inner_high)}]
      set sum [expr {$sum + ($arrival + $inner_mean) * $inner_count}]
      incr count $inner_count
      lappend macros [format "%-28s %8.1f ps at the pin, %d registers at %.1f to %.1f ps" \
                        [get_full_name [get_cells -of_objects $pin]] $arrival $inner_count \
                        [expr {$arrival + $inner_low}] [expr {$arrival + $inner_high}]]
      continue
    }
    if {$master eq $sram_master} {
      lappend macros [format "%-28s %8.1f ps" [get_full_name [get_cells -of_objects $pin]] $arrival]
      continue
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    continue
  }
  set mean [expr {$sum / $count}]
  lappend lines [format "%-10s %-8s %8d %9.1f %9.1f %9.1f %9.1f" $name $corner $count $low $mean $high \
                   [expr {$high - $low}]]
  foreach macro $macros {
    lappend lines "           $macro"
  }
  lappend records [format {{"clock": "%s", "corner": "%s", "registers": %d, "min_ps": %.2f, "mean_ps": %.2f, "max_ps": %.2f, "skew_ps": %.2f}} \
                     $name $corner $count $low $mean $high [expr {$high - $low}]]
}

set file [open $report_dir/clock_$corner.txt w]
puts $file [format "%-10s %-8s %8s %9s %9s %9s %9s" clock corner registers min_ps mean_ps max_ps skew_ps]
puts $file [join $lines \n]
close $file
set file [open $report_dir/clock_$corner.json w]
puts $file "\[\n  [join $records ",\n  "]\n\]"
close $file
puts [join $lines \n]

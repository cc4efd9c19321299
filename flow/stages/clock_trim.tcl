# ============================================================================
# clock_trim.tcl : post-route clock leaf trim by threshold swap
# ============================================================================

# The tree is balanced on estimated wires, and extraction moves whole
# branches by up to 10 ps. Once routed and extracted, each leaf buffer that
# clocks early registers is swapped to a slower threshold of the same
# footprint, so no wire moves. A partition counts as one group, its pin's
# arrival plus the range of its own clock report. No swap stays that brings
# setup at SS or hold at FF below its floor.

proc trim_partition_range {master} {
  set file [open $::env(BUILD_ROOT)/$master/reports/clock_slow.json]
  set text [read $file]
  close $file
  regexp {"min_ps": ([-0-9.]+)} $text -> low
  regexp {"max_ps": ([-0-9.]+)} $text -> high
  list $low $high
}

# buffer that clocks each register, depth levels above it, with its sinks
proc trim_groups {clock depth} {
  global block_masters sram_master trim_inner
  set groups [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {$master eq $sram_master} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $driver]]
    for {set level 1} {$level < $depth} {incr level} {
      set input [get_pins -quiet $inst/A]
      if {[llength $input] != 1} {
        break
      }
      set above [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
      if {[llength $above] != 1} {
        break
      }
      set inst [get_full_name [get_cells -of_objects $above]]
    }
    if {$master in $block_masters && ![dict exists $trim_inner $master]} {
      dict set trim_inner $master [trim_partition_range $master]
    }
    dict lappend groups $inst [list $pin $master]
  }
  return $groups
}

proc trim_ranges {groups} {
  global block_masters trim_inner
  set ranges [dict create]
  dict for {inst sinks} $groups {
    set low 1e9
    set high -1e9
    foreach sink $sinks {
      lassign $sink pin master
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival > 1e6} {
        continue
      }
      set inner_low 0.0
      set inner_high 0.0
      if {$master in $block_masters} {
        lassign [dict get $trim_inner $master] inner_low inner_high
      }
      set low [expr {min($low, $arrival + $inner_low)}]
      set high [expr {max($high, $arrival + $inner_high)}]
    }
    if {$high >= $low} {
      dict set ranges $inst [list $low $high]
    }
  }
  return $ranges
}

proc trim_span {ranges} {
  set low 1e9
  set high -1e9
  set first ""
  dict for {inst range} $ranges {
    lassign $range group_low group_high
    if {$group_low < $low} {
      set low $group_low
      set first $inst
    }
    set high [expr {max($high, $group_high)}]
  }
  list $low $high $first
}

# next slower threshold of the same cell, or nothing
proc trim_slower {master} {
  global trim_threshold_order
  foreach {faster slower} $trim_threshold_order {
    if {[regexp "^(BUF\[A-Za-z0-9\]+_ASAP7_75t)_${faster}\$" $master -> stem]} {
      return ${stem}_$slower
    }
  }
  return ""
}

# worst setup at SS and hold at FF, in ps
proc trim_slacks {} {
  set setup 1e9
  set hold 1e9
  foreach scene [sta::scenes] {
    if {[$scene name] eq "slow"} {
      set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    }
    if {[$scene name] eq "fast"} {
      set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    }
  }
  list $setup $hold
}

# a swap may use slack down to the margins, or to what was there before
proc trim_margins_held {} {
  global trim_floors
  lassign [trim_slacks] setup hold
  lassign $trim_floors setup_floor hold_floor
  expr {$setup >= $setup_floor && $hold >= $hold_floor}
}

# Each group's range is timed at every threshold of its leaf buffer. For
# each candidate latest arrival, every group takes the option that starts
# latest without ending later, which sets the earliest start reachable;
# the candidate with the smallest spread wins, and each group then takes
# its least delayed option that fits that window.
proc trim_options {groups ranges} {
  set options [dict create]
  dict for {inst range} $ranges {
    set cell [get_cells $inst]
    set master [get_name [get_lib_cells -of_objects $cell]]
    set list [list [list $master {*}$range]]
    set current $master
    while {[set slower [trim_slower $current]] ne ""} {
      replace_cell $cell $slower
      set one [trim_ranges [dict create $inst [dict get $groups $inst]]]
      lappend list [list $slower {*}[dict get $one $inst]]
      set current $slower
    }
    if {$current ne $master} {
      replace_cell $cell $master
    }
    dict set options $inst $list
  }
  return $options
}

proc trim_window {options} {
  set best ""
  set highs {}
  dict for {inst list} $options {
    foreach option $list {
      lappend highs [lindex $option 2]
    }
  }
  foreach high [lsort -real -unique $highs] {
    set low 1e9
    dict for {inst list} $options {
      set start -1e9
      foreach option $list {
        lassign $option master option_low option_high
        if {$option_high <= $high + 0.01} {
          set start [expr {max($start, $option_low)}]
        }
      }
      set low [expr {min($low, $start)}]
    }
    if {$best eq "" || $high - $low < [lindex $best 1] - [lindex $best 0] - 0.01} {
      set best [list $low $high]
    }
  }
  return $best
}

proc trim_clock {clock depth} {
  global trim_inner
  set trim_inner [dict create]
  set groups [trim_groups $clock $depth]
  set ranges [trim_ranges $groups]
  lassign [trim_span $ranges] low high first
  puts [format "trim: %s depth %d, %d groups, %.1f to %.1f ps, spread %.1f ps" $clock $depth [dict size $ranges] $low $high [expr {$high - $low}]]

  set options [trim_options $groups $ranges]
  lassign [trim_window $options] window_low window_high
  puts [format "trim: %s window %.1f to %.1f ps" $clock $window_low $window_high]

  set swaps {}
  set tries {}
  dict for {inst list} $options {
    set master [lindex $list 0 0]
    foreach option $list {
      lassign $option choice option_low option_high
      if {$option_low >= $window_low - 0.01 && $option_high <= $window_high + 0.01} {
        break
      }
    }
    if {$choice ne $master} {
      replace_cell [get_cells $inst] $choice
      puts [format "trim: %s %s -> %s, %.1f to %.1f ps" $inst $master $choice $option_low $option_high]
      lappend swaps $inst $master
    }
  }

  # Where the whole set breaks a floor, the swaps are taken back and tried
  # again one group at a time, so that only those that break it stay out.
  if {![trim_margins_held]} {
    foreach {inst master} $swaps {
      set choice [get_name [get_lib_cells -of_objects [get_cells $inst]]]
      replace_cell [get_cells $inst] $master
      lappend tries $inst $master $choice
    }
    set swaps {}
    set refused 0
    foreach {inst master choice} $tries {
      replace_cell [get_cells $inst] $choice
      if {[trim_margins_held]} {
        lappend swaps $inst $master
      } else {
        replace_cell [get_cells $inst] $master
        incr refused
      }
    }
    puts "trim: $clock setup or hold below its floor with every swap, $refused swaps left out"
  }

  set ranges [trim_ranges $groups]
  lassign [trim_span $ranges] low high first
  puts [format "trim: %s %d swaps, %.1f to %.1f ps, spread %.1f ps, earliest group %s" $clock [expr {[llength $swaps] / 2}] $low $high [expr {$high - $low}] $first]
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_3_route.spef
set_clocked_scene [list read_spef $build_dir/5_3_route.spef]
lassign [trim_slacks] setup hold
set trim_floors [list [expr {min($setup, $trim_setup_margin_ps)}] [expr {min($hold, $trim_hold_margin_ps)}]]
puts [format "trim: setup at SS %.1f ps, hold at FF %.1f ps before" $setup $hold]
if {![info exists clock_trim_depths]} {
  set clock_trim_depths {1}
}
foreach clock $clock_trim_clocks {
  foreach depth $clock_trim_depths {
    trim_clock $clock $depth
  }
}
lassign [trim_slacks] setup hold
puts [format "trim: setup at SS %.1f ps, hold at FF %.1f ps after" $setup $hold]

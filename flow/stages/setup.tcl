# ============================================================================
# setup.tcl : settings, views and reports shared by every stage
# ============================================================================

set level      $::env(LEVEL)
set flow_dir   $::env(FLOW_DIR)
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source $flow_dir/asap7.tcl
source $flow_dir/$level.tcl

set_thread_count $::env(THREADS)

# estimates from wire values alone, unless the router's hooks say more
proc estimate_with_rules {} {}
proc estimate_from_wires {} {}
set hold_repair_options {}
proc extract_routed {} {
  global rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
}
proc repair_routed {setup_margin} {
  error "repair on a routed database needs the router's hooks"
}
if {[info exists ::env(LAYOUT_HOOKS_FILE)]} {
  source $::env(LAYOUT_HOOKS_FILE)
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# hardened blocks of the top come from their own build folders
if {![info exists block_masters]} {
  set block_masters {}
}

proc read_physical {} {
  global tech_lef cell_lefs sram_lef block_masters
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach block $block_masters {
    read_lef $::env(BUILD_ROOT)/$block/$block.lef
  }
}

proc read_timing {} {
  global sram_lib block_masters
  foreach lib [corner_libs SS] {
    read_liberty $lib
  }
  read_liberty $sram_lib
  foreach block $block_masters {
    read_liberty $::env(BUILD_ROOT)/$block/${block}_slow.lib
  }
}

# slow for setup and fast for hold, from the clock tree on
proc read_timing_corners {} {
  global sram_lib block_masters corners
  define_corners {*}[lmap {name tag temperature} $corners {set name}]
  foreach {name tag temperature} $corners {
    foreach lib [corner_libs $tag] {
      read_liberty -corner $name $lib
    }
    read_liberty -corner $name $sram_lib
    foreach block $block_masters {
      read_liberty -corner $name $::env(BUILD_ROOT)/$block/${block}_$name.lib
    }
  }
}

proc set_timing_scene {} {
  global rc_script dont_use
  set_dont_use $dont_use
  read_sdc $::env(SDC_FUNC)
  source_rc
}

# M8 and M9 carry only the top's grid, but the drop analysis needs their resistance
proc source_rc {} {
  global rc_script upper_layer_rc
  source $rc_script
  foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

# The port budgets count from the mean clock arrival once the tree stands,
# so the constraints are read with that flag, after the parasitics that the
# arrival depends on. The scan enable is left free, so that the shift paths
# into the scan inputs get hold repair too. Sign-off holds the enable
# constant in both modes, so paths from the enable itself are not timed.
proc set_clocked_scene {parasitics} {
  global dont_use clock_wire_layer
  set ::clock_tree_built 1
  set_dont_use $dont_use
  source_rc
  set_wire_rc -clock -layer $clock_wire_layer
  {*}$parasitics
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Flat timing across the hierarchy counts the input budgets from the mean
# arrival of every register, the partitions' included, which can lie up to
# 11 ps ahead of the top's own registers at FF. The inputs named in
# input_hold_ports are therefore repaired once more for hold against a
# minimum input delay of input_hold_min_ps, and the constraints are then
# read again.
proc repair_input_hold {parasitics} {
  global input_hold_ports input_hold_min_ps hold_margin
  if {![info exists input_hold_ports]} {
    return
  }
  set_input_delay {*}[at_mean_arrival core_clk] -min $input_hold_min_ps [get_ports $input_hold_ports]
  repair_hold $parasitics
  set_clocked_scene $parasitics
}

# Hold repair alone may use the hold cells, and times on estimates from the
# extraction rules where the router has them
proc repair_hold {parasitics} {
  global hold_cells hold_margin hold_repair_options
  estimate_with_rules
  {*}$parasitics
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  set_dont_use $hold_cells
  estimate_from_wires
  {*}$parasitics
}

# A repair may split a port's net and put a gate straight on the port. Each
# such port gets a buffer again at its pin, between it and all its loads.
# Buffers, hold cells and inverters count as the port's buffer.
proc buffer_bare_ports {buffer} {
  global unbuffered_ports
  set block [ord::get_db_block]
  set added 0
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[get_full_name $port] in $unbuffered_ports} {
      continue
    }
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    set bare 0
    foreach term $loads {
      set master [[$term getInst] getMaster]
      if {![$master isBlock] && ![regexp {^(BUF|HB|INV)} [$master getName]]} {
        set bare 1
      }
    }
    if {!$bare || [llength $loads] == 0} {
      continue
    }
    incr added
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] port_buffer_$added]
    set inner [odb::dbNet_create $block port_buffer_net_$added]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach term $loads {
        $term disconnect
        $term connect $inner
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inner
    } else {
      $bterm disconnect
      $bterm connect $inner
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inner
    }
    set box [lindex [$bterm getBPins] 0]
    set box [$box getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    puts "ports: [$bterm getName] buffered again by [$inst getName]"
  }
  if {$added > 0} {
    connect_supplies
  }
  return $added
}

proc set_layers {} {
  global routing_layers clock_layers
  set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
}

proc sram_instances {} {
  global sram_master
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend srams $inst
    }
  }
  return $srams
}

# ----------------------------------------------------------------------------
# Stage records
# ----------------------------------------------------------------------------

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc center {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# outline, core area and macro slots as derived for this netlist
if {[file exists $build_dir/floorplan.tcl]} {
  source $build_dir/floorplan.tcl
}

proc report_stage {stage {timed 1}} {
  global report_dir core_area_um2
  set std 0.0
  set taps 0.0
  set macros 0.0
  set flops 0
  set cells 0
  set slvt 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      continue
    } else {
      set std [expr {$std + $area}]
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
    if {[$master isSequential] && ![$master isBlock]} {
      incr flops
    }
  }

  set lines {}
  lappend lines [format "%-22s %12d" instances [llength [$block getInsts]]]
  lappend lines [format "%-22s %12d" std_cells $cells]
  lappend lines [format "%-22s %12d" sequential $flops]
  lappend lines [format "%-22s %12.1f" slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  lappend lines [format "%-22s %12.1f" std_cell_area_um2 $std]
  lappend lines [format "%-22s %12.1f" tap_area_um2 $taps]
  lappend lines [format "%-22s %12.1f" macro_area_um2 $macros]
  lappend lines [format "%-22s %12.1f" core_area_um2 $core_area_um2]
  lappend lines [format "%-22s %12.2f" utilization_pct [expr {100.0 * ($std + $macros) / $core_area_um2}]]
  set scenes [sta::scenes]
  if {$timed && [llength $scenes] == 1} {
    lappend lines [format "%-22s %12s" wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]]
    lappend lines [format "%-22s %12s" tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]]
  } elseif {$timed} {
    foreach scene $scenes {
      foreach {check side} {setup max hold min} {
        set worst [sta::worst_slack_scene $scene $side]
        set total [sta::total_negative_slack_scene_cmd $scene $side]
        lappend lines [format "%-22s %12.1f" wns_${check}_[$scene name]_ps [expr {$worst * 1e12}]]
        lappend lines [format "%-22s %12.1f" tns_${check}_[$scene name]_ps [expr {$total * 1e12}]]
      }
    }
  }
  set file [open $report_dir/$stage.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]

  if {$timed} {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_paths.txt
    if {[llength $scenes] > 1} {
      report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_hold_paths.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.txt
  }
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

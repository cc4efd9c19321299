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

proc set_timing_scene {} {
  global rc_script dont_use
  set_dont_use $dont_use
  read_sdc $::env(SDC_FUNC)
  source $rc_script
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
  if {$timed} {
    lappend lines [format "%-22s %12s" wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]]
    lappend lines [format "%-22s %12s" tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]]
  }
  set file [open $report_dir/$stage.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]

  if {$timed} {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.txt
  }
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# ============================================================================
# flat_timing.tcl : top timed flat with partition netlists
# ============================================================================

# Environment: FLAT_MODE (func or shift), FLAT_REPORT, and optionally
# FLAT_BUILD and FLAT_SPEF_<instance> to replace one copy's parasitics.

proc fail {message} {
  puts "flat_timing: error: $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
  return $path
}

set root  [file normalize [file dirname [info script]]/..]
set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "$root/build"}]
set mode  $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set corners {ss SS ff FF}
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
  foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    foreach vt {RVT LVT SLVT} {
      read_liberty -corner $corner [need $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$suffix]
    }
  }
  # the SRAM has a typical view only, for both corners
  read_liberty -corner $corner [need $lib_dir/fakeram_256x128.lib]
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# a database tool links the netlists against the physical views
if {[info commands read_lef] ne ""} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [need $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  read_lef [need $platform/lef/fakeram_256x128.lef]
  foreach level {pgp_dim pgp_buf} {
    read_lef [need $build/$level/$level.lef]
  }
}

foreach level {pgp_dim pgp_buf pgp_top} {
  read_verilog [need $build/$level/6_final.v]
}
if {[info commands read_lef] ne ""} {
  link_design -hier pgp_top
} else {
  link_design pgp_top
}

set copies {u_dim0 pgp_dim u_dim1 pgp_dim u_dim2 pgp_dim u_dim3 pgp_dim u_buf pgp_buf}
foreach {instance level} $copies {
  set spef $build/$level/6_final.spef
  if {[info exists ::env(FLAT_SPEF_$instance)]} {
    set spef $::env(FLAT_SPEF_$instance)
  }
  read_spef -path $instance [need $spef]
}
read_spef [need $build/pgp_top/6_final.spef]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc [need $root/constraints/pgp_top_$mode.sdc]
set_propagated_clock [all_clocks]

# The top's constraints see no SRAM, which sits inside the buffer
# partition, so its typical-only derate is set here as the partition does.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Outputs left open (the adders' carry pins) have no net, so no parasitics,
# and are not counted.
set annotation_file [file rootname $report]_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set handle [open $annotation_file]
set annotation [split [read $handle] "\n"]
close $handle

set unannotated {}
set partial -1
set listing ""
foreach line $annotation {
  if {[regexp {^Found\s+(\d+)\s+unannotated drivers} $line]} {
    set listing full
  } elseif {[regexp {^Found\s+(\d+)\s+partially unannotated drivers} $line -> count]} {
    set partial $count
    set listing partial
  } elseif {$listing eq "full" && [regexp {^\s+(\S+)$} $line -> name]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend unannotated $name
    }
  }
}
if {$partial < 0} {
  fail "annotation report not read: $annotation_file"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc own_figure {path name} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$name\\s+(\\S+)\\s*$" $text -> value]} {
    fail "$name not found in $path"
  }
  return $value
}

set own_report [need $build/pgp_top/reports/6_final.txt]
set own_names {ss slow ff fast}

set lines {}
lappend lines "flat timing of pgp_top, mode $mode: 4 pgp_dim and 1 pgp_buf netlists with their parasitics"
lappend lines "loaded drivers without parasitics [llength $unannotated], partially annotated $partial"
foreach name [lrange $unannotated 0 9] {
  lappend lines "  $name"
}
lappend lines ""
lappend lines [format "%-7s %-6s %12s %12s %12s" corner check flat_ps own_ps difference]
set failed [expr {[llength $unannotated] > 0 || $partial > 0}]
foreach {corner tag} $corners {
  foreach {check min_max} {setup max hold min} {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] $min_max]
    if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e-6} {
      fail "no $check slack at $corner"
    }
    set slack [sta::time_sta_ui $slack]
    set own [own_figure $own_report wns_${check}_[dict get $own_names $corner]_ps]
    lappend lines [format "%-7s %-6s %12.1f %12.1f %12.1f" $corner $check $slack $own [expr {$slack - $own}]]
    if {$slack < 0} {
      set failed 1
      report_checks -path_delay $min_max -corner $corner -format full_clock_expanded -fields {fanout cap slew}
    }
  }
}

# ----------------------------------------------------------------------------
# Reset gate of reg_ack
# ----------------------------------------------------------------------------

# Both resets force reg_ack low through a gate. The constraints cannot bound
# that path at the port, whose 1.8 ns output budget exceeds one core period,
# so it is bounded here to one core period at the port's driver. This comes
# last, because the bound cuts every other path through that driver.
if {$mode eq "func"} {
  set bound_ps [expr {[info exists ::env(FLAT_RESET_BOUND_PS)] ? $::env(FLAT_RESET_BOUND_PS) : 888}]
  set driver [get_pins -quiet -of_objects [get_nets reg_ack] -filter "direction == output"]
  if {[llength $driver] != 1} {
    fail "no single driver of reg_ack"
  }
  set_max_delay $bound_ps -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] -to $driver
  lappend lines ""
  lappend lines [format "%-7s %-26s %12s %12s" corner "reset to reg_ack driver" slack_ps bound_ps]
  foreach {corner tag} $corners {
    set path [lindex [find_timing_paths -to $driver -path_delay max -corner $corner -group_path_count 1] 0]
    if {$path eq ""} {
      fail "no reset path to [get_full_name $driver] at $corner"
    }
    set slack [get_property $path slack]
    lappend lines [format "%-7s %-26s %12.1f %12s" $corner [get_full_name [get_property $path startpoint]] $slack $bound_ps]
    if {$slack < 0} {
      set failed 1
    }
  }
}

lappend lines ""
lappend lines "check_flat_timing: $mode [expr {$failed ? {FAIL} : {PASS}}]"

set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
exit $failed

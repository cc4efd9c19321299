# ============================================================================
# hold_causes.tcl : hold paths at FF with and without hold cells
# ============================================================================

# Environment: HOLD_LEVEL, HOLD_BUILD (level folder), HOLD_BLOCKS, HOLD_SDC,
# HOLD_LIST (hold cell and pass, one a line, oldest pass first), HOLD_OUT,
# HOLD_THREADS.

proc fail {message} {
  puts "hold_causes: error: $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
  return $path
}

set level     $::env(HOLD_LEVEL)
set build_dir $::env(HOLD_BUILD)
set out_dir   $::env(HOLD_OUT)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set_thread_count $::env(HOLD_THREADS)

# ----------------------------------------------------------------------------
# Views, fast corner alone
# ----------------------------------------------------------------------------

read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [need $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [need $platform/lef/fakeram_256x128.lef]
foreach block $::env(HOLD_BLOCKS) {
  read_lef [need [file dirname $build_dir]/$block/$block.lef]
}

foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty [need $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_${date}.lib.gz]
  }
  read_liberty [need $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib]
}
read_liberty [need $lib_dir/fakeram_256x128.lib]
foreach block $::env(HOLD_BLOCKS) {
  read_liberty [need [file dirname $build_dir]/$block/${block}_fast.lib]
}

read_def [need $build_dir/6_final.def]
read_spef [need $build_dir/6_final.spef]

# ----------------------------------------------------------------------------
# Constraints as the repair saw them
# ----------------------------------------------------------------------------

# The scan enable is left free as in the layout's repair, so that the shift
# paths into the scan inputs are timed in the functional scene.
set ::clock_tree_built 1
read_sdc [need $::env(HOLD_SDC)]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Reference pins of the port budgets
# ----------------------------------------------------------------------------

set handle [open $out_dir/reference.tsv w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set pin $::clock_arrival::chosen($key)
  sta::with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no rising arrival at [get_full_name $pin]"
  }
  puts $handle "$clock\t[get_full_name $pin]\t$early\t$late"
}
close $handle

# ----------------------------------------------------------------------------
# Hold cells by pass
# ----------------------------------------------------------------------------

set passes {}
set members {}
set handle [open [need $::env(HOLD_LIST)]]
foreach line [split [read $handle] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] name pass
  if {$pass ni $passes} {
    lappend passes $pass
  }
  dict lappend members $pass $name
}
close $handle

# ----------------------------------------------------------------------------
# Endpoint of the worst hold path through each hold cell
# ----------------------------------------------------------------------------

set handle [open $out_dir/through.tsv w]
set pass_ends {}
set all_ends {}
foreach pass $passes {
  set ends {}
  foreach name [dict get $members $pass] {
    set path_ends [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1]
    if {[llength $path_ends] == 0} {
      puts $handle "$name\t$pass\t-\t-"
      continue
    }
    set path_end [lindex $path_ends 0]
    set end [get_full_name [$path_end pin]]
    puts $handle "$name\t$pass\t$end\t[$path_end slack]"
    dict set ends $end 1
    dict set all_ends $end 1
  }
  dict set pass_ends $pass [dict keys $ends]
}
close $handle

proc report_ends {file ends} {
  if {[llength $ends] == 0} {
    close [open $file w]
    return
  }
  set pins {}
  foreach end $ends {
    set pin [get_pins -quiet $end]
    if {$pin eq ""} {
      set pin [get_ports $end]
    }
    lappend pins $pin
  }
  report_checks -path_delay min -to $pins -group_path_count [llength $pins] \
    -endpoint_path_count 1 -format json -digits 4 > $file

  # launch clock arrival, which the JSON paths leave out
  set handle [open [file rootname $file]_launch.tsv w]
  foreach path_end [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] \
                      -endpoint_path_count 1] {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set trace [$path pins]
    set clock_pin [lindex $trace [expr {[lsearch -exact $trace $start] + 1}]]
    set launch -
    if {$clock_pin ne ""} {
      set launch [[sta::vertex_worst_arrival_path [lindex [$clock_pin vertices] 0] min] arrival]
      set clock_pin [get_full_name $clock_pin]
    }
    puts $handle "[get_full_name [$path_end pin]]\t$clock_pin\t$launch"
  }
  close $handle
}

report_ends $out_dir/final.json [dict keys $all_ends]

# ----------------------------------------------------------------------------
# Passes taken back, newest first
# ----------------------------------------------------------------------------

# A pass's cells get zero delay through an SDF file, which keeps their pin
# loads and the routed wires, so each report shows the endpoints of that pass
# as they were before it, apart from the resizing that the pass also did.
foreach pass [lreverse $passes] {
  set sdf $out_dir/zero_$pass.sdf
  set handle [open $sdf w]
  puts $handle "(DELAYFILE\n(SDFVERSION \"3.0\")\n(DESIGN \"$level\")\n(TIMESCALE 1ps)"
  foreach name [dict get $members $pass] {
    set master [get_property [get_cells $name] ref_name]
    puts $handle "(CELL (CELLTYPE \"$master\") (INSTANCE $name)"
    puts $handle " (DELAY (ABSOLUTE (IOPATH A Y (0:0:0) (0:0:0)))))"
  }
  puts $handle ")"
  close $handle
  read_sdf $sdf
  report_ends $out_dir/before_$pass.json [dict get $pass_ends $pass]
}

report_ends $out_dir/bare.json [dict keys $all_ends]
puts "hold_causes: [llength $passes] passes, [dict size $all_ends] endpoints"

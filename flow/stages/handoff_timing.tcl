# ============================================================================
# handoff_timing.tcl : endpoints and slack of hand-off views under one SDC
# ============================================================================

source [file dirname [info script]]/setup.tcl

set views_dir $::env(HANDOFF_VIEWS)
set sdc_file  $::env(HANDOFF_SDC)
set reference [expr {[info exists ::env(HANDOFF_REFERENCE)] && $::env(HANDOFF_REFERENCE)}]

proc need {path} {
  if {![file isfile $path]} {
    puts "handoff_timing: error: missing input $path"
    exit 1
  }
  return $path
}

# ----------------------------------------------------------------------------
# Netlist and views of the hand-off
# ----------------------------------------------------------------------------

define_corners {*}[lmap {name tag temperature} $view_corners {set name}]
foreach {name tag temperature} $view_corners {
  foreach lib [corner_libs $tag] {
    read_liberty -corner $name $lib
  }
  read_liberty -corner $name $sram_lib
  foreach {block folder} $::env(HANDOFF_BLOCKS) {
    read_liberty -corner $name [need $folder/${block}_$name.lib]
  }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach {block folder} $::env(HANDOFF_BLOCKS) {
  read_lef [need $folder/$block.lef]
}
read_verilog [need $views_dir/$level.v]
link_design $level

foreach {name tag temperature} $view_corners {
  read_spef -corner $name [need $views_dir/${level}_$name.spef]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The project's constraints take their budgets from a helper outside the
# project. A hand-off file must stand alone, so a source command in it
# stops the run.
if {$reference} {
  set ::clock_tree_built 1
  read_sdc [need $sdc_file]
  set_propagated_clock [all_clocks]
} else {
  rename source handoff_source
  proc source {args} {
    puts "handoff_timing: error: the constraints source $args"
    exit 1
  }
  read_sdc [need $sdc_file]
  rename source {}
  rename handoff_source source
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc finite {value} {
  expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e6}
}

set lines {}
foreach {name tag temperature} $view_corners {
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_scene [sta::find_scene $name] $side]
    lappend lines [format "wns %s %s %.3f" $name $check [sta::time_sta_ui $worst]]
  }
}

# The top leaves the partitions' res_valid outputs and a few adder carry
# pins open. An output pin of an instance ends no path, so it is counted
# apart from the endpoints.
set endpoints 0
set checked 0
set open_outputs 0
foreach pin [sta::endpoints] {
  if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
    incr open_outputs
    continue
  }
  incr endpoints
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  if {[finite $setup] || [finite $hold]} {
    incr checked
  } else {
    lappend lines "unconstrained_endpoint [get_full_name $pin]"
  }
}
lappend lines "endpoints $endpoints"
lappend lines "checked_endpoints $checked"
lappend lines "open_outputs $open_outputs"

# a port that starts or ends no timed path, outside the clocks and the
# ports held constant
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
  set setup [get_property $port slack_max]
  set hold  [get_property $port slack_min]
  if {[finite $setup] || [finite $hold]} {
    incr ports
  } else {
    lappend lines "untimed_port [get_full_name $port]"
  }
}
lappend lines "timed_ports $ports"

set handle [open $::env(HANDOFF_METRICS) w]
puts $handle [join $lines \n]
close $handle
puts "handoff_timing: [llength $lines] lines in $::env(HANDOFF_METRICS)"

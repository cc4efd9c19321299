# ============================================================================
# slack.tcl : setup and hold slack of old nets
# ============================================================================

source $::env(FLOW_DIR)/stages/setup.tcl

read_db $::env(ECO_START)
read_timing_corners
set_clocked_scene [list read_spef $::env(ECO_SPEF)]

# ----------------------------------------------------------------------------
# Slack at each net's driver
# ----------------------------------------------------------------------------

# A net driven by a port takes the port's slack
set names [split [string trim [read [open $::env(ECO_NETS)]]] "\n"]
set file [open $::env(ECO_SLACK) w]
puts $file [format "%-40s %10s %10s" net setup_ps hold_ps]
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "no net $name in $::env(ECO_START)"
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    set driver [get_ports $name]
  }
  puts $file [format "%-40s %10.1f %10.1f" $name [get_property $driver slack_max] [get_property $driver slack_min]]
}
close $file

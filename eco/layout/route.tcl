# ============================================================================
# route.tcl : functional patch placed and routed on a routed database
# ============================================================================

source $::env(FLOW_DIR)/stages/setup.tcl

read_db $::env(ECO_START)
read_timing_corners
set_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# Spares are dont-touch in the base, which also bars relinking a spare
# flop's scan input when new flops join its chain, so the flag is lifted for
# the patch alone.
set spares {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[string match spare_* [$object getName]] && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend spares $object
  }
}

global_route -start_incremental
source $::env(ECO_PATCH)

foreach object $spares {
  $object setDoNotTouch 1
}

# Cells of the start are locked and held from repair until the end, so that
# only the patch moves, takes sizes and gets buffers.
set patch_set [dict create]
foreach name $patch_cells {
  dict set patch_set $name 1
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $patch_set [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# Old nets of the patch lose their wires and are routed again; nets that the
# patch emptied go.
foreach name $patch_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# A routed database can stop the router with DRT-1231 (a pin without access
# point) on nets that the patch never touched. The route is then made again
# with the wires of every signal net destroyed, their guides kept.
set route_args [list -output_drc $report_dir/eco_route_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  puts "eco: detailed route stopped ($message), every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/eco_route_antenna.rpt

# ----------------------------------------------------------------------------
# Repair of the patch
# ----------------------------------------------------------------------------

set_clocked_scene extract_routed
report_stage eco_routed

# Hold is repaired where it fails, not padded up to the flow's margin, which
# would buffer hundreds of old endpoints that meet hold narrowly.
repair_routed $setup_margin

foreach inst $held {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}

set_clocked_scene extract_routed
report_stage 5_3_route
save_stage 5_3_route

# ============================================================================
# route.tcl : spare cells rewired and routed in metal alone
# ============================================================================

source $::env(FLOW_DIR)/stages/setup.tcl

# The start holds the fill, which stays as it is, so no fill is placed again
read_db $::env(ECO_START)
read_timing_corners
set_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# Spares and their tie nets are dont-touch in the base, which bars
# rewiring them too, so the flag is lifted for the patch and set again
# after it.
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

# A pin that the patch names but the cell lacks is passed over by
# connect_pin, so every signal pin of a used spare is checked here.
foreach name $patch_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no spare $name"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match spare_*_tie* [$net getName]]} {
      error "$name/[[$iterm getMTerm] getName] is left unwired"
    }
  }
}

# Every cell is locked, and nothing below places, sizes, buffers or removes
# a cell, so only wires change.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

foreach name $patch_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch net $name is missing"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco_route_antenna.rpt

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Final database and extracted timing
# ----------------------------------------------------------------------------

save_stage 6_final
write_verilog $build_dir/6_final.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
set_clocked_scene [list read_spef $build_dir/6_final.spef]
report_stage 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_limits.txt

# ============================================================================
# layout_hooks.tcl : router commands beyond OpenROAD's own
# ============================================================================

# Hold repair estimates from the kit's extraction rules. On wire values alone
# the global-route estimate put the FF clock latency 30 ps late and doubled
# the skew, so hold repair padded paths that the routed clock did not need.
proc estimate_with_rules {} {
  global rcx_rules
  set_estimate_model forecast
  set_extraction_rules_file $rcx_rules
}

# Setup repair keeps the wire values that its margins were set on
proc estimate_from_wires {} {
  set_estimate_model openroad
}

# Hold repair pads only the ends under its margin, and keeps no further
# slack in hand at ends that meet it
set hold_repair_options {-hold_missed_only}

# Extraction of a routed database for timing
proc extract_routed {} {
  global rcx_rules
  extract_parasitics -for_timing -ext_model_file $rcx_rules
}

# Repair on a routed database: setup to its margin, hold only where it fails
proc repair_routed {setup_margin} {
  global rcx_rules
  repair_routed_timing -rounds 4 -setup_margin $setup_margin -hold_margin -1 \
    -extract_args [list -ext_model_file $rcx_rules]
}

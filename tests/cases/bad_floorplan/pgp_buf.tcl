# ============================================================================
# pgp_buf.tcl : settings of the bad floorplan case
# ============================================================================

# routes above the partition's M6 limit
set routing_layers {M2 M7}

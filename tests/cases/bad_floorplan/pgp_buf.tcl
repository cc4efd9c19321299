# ============================================================================
# pgp_buf.tcl : settings of the bad floorplan case
# ============================================================================

# routes above the partition's M6 limit
set routing_layers {M2 M7}

# frozen at another core than the outline
set core_size {251.1 190.08}

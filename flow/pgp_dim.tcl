# ============================================================================
# pgp_dim.tcl : layout settings of the dimension partition
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# standard cells after the scan swap over the core, on a square core
set utilization     50.0
set utilization_max 53.0

set core_margin 2.16

# core width and height, frozen with the RTL
set core_size {59.832 59.94}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# keys enter west and results leave east; splitter access, clock, reset and
# scan sit low on the east edge, which faces the top's join band and, at its
# south end, the register block
set pin_sides {
  key_*      west
  res_*      east
  spl_*      east
  core_clk   east
  rst_n      east
  scan_*     east
}

set pin_corner_space 2.0

set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn_pin_layer M6

# layer, width, spacing, pitch, offset
set pdn_straps {
  M5 0.120 0.072 5.400 0.300
  M6 0.288 0.096 5.400 0.513
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain 0 takes five eighths of the flops and chain 1 three eighths, so that
# the top can join the short chains of two neighbouring partitions into one
# top chain, and every top chain stays under the length that the top's own
# flops fill them up to
set scan_chain_shares {5 3}
set scan_stitched     1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set routing_layers {M2 M6}
set clock_layers   {M4 M6}

set place_density 0.65

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# 13 groups of 16 cells are 2.0% of the 10,641 routed cells, and take the
# placed utilization from 52.04% to about 52.8%, under the ceiling
set spare_groups         13
set spare_bin_um         10.0
set spare_region_min_um2 100.0
set spare_region_min_um   5.0

# register name pattern, weight of each cell; the first match wins
set spare_weights {
  *.key_q*            1
  *.splitter*         1
  *.valid_q*          4
  *.index_*           2
  u_table.address_q*  4
  u_table.write_q*    4
  *.u_gate*           4
}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The tree is built to 10 ps, because routing adds about 15 ps to the
# estimate and the level's bound is 30 ps at SS.
set clock_max_skew 10

# setup slack kept in hand for routing, hold slack at the fast corner; ps.
# Hold repair times on estimates from the extraction rules, whose clock
# arrival at FF lies up to 7 ps early at a leaf, so it aims at 8 ps and
# 6 ps more for that error. Without the hold passes of the clock
# tree stage the sizing on global routes ends nearer its aim, so the
# dimension logic keeps 20 ps of setup to hold the slack of release 1.2.
set setup_margin 20
set hold_margin  14

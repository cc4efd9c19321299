# ============================================================================
# pgp_buf.tcl : layout settings of the buffer partition
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# standard cells after the scan swap, plus SRAMs, over the core
set utilization     46.0
set utilization_max 48.0

# die to core on every side; a multiple of both the row and the M4 pitch
set core_margin 2.16

# core width for a notch of a quarter of the top's bounding box; the
# height follows from utilization
set core_width 251.1

# core width and height, frozen with the RTL
set core_size {251.1 185.22}

set sram_count    8
set channel_width 15.0

# keep-out around every SRAM, x and y
set macro_halo {2.16 2.16}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# port pattern, edge; the first match wins
set pin_sides {
  lane_*     west
  ctl_*      west
  sts_*      west
  core_clk   west
  rst_n      west
  scan_*     west
  line_*     north
}

# pins keep this far from the corners; edges beside an SRAM get none
set pin_corner_space 4.0

set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn_pin_layer M6

# layer, width, spacing, pitch, offset; the M5 straps keep 1.7 um off every
# SRAM pin edge, because a strap there put its via to the SRAM's supply bar
# 37 nm from the wire on the pin (M4.S.2 wants 40 nm)
set pdn_straps {
  M5 0.120 0.072 5.400 2.268
  M6 0.288 0.096 5.400 0.513
}

# every channel row end between two SRAMs has a strap of each supply on
# this layer within this reach, in um
set pdn_channel_layer M5
set pdn_channel_reach 1.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_shares {1 1 1 1 1 1 1 1 1}
set scan_stitched     1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set routing_layers {M2 M6}
set clock_layers   {M4 M6}

set place_density 0.62

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# 78 groups of 16 cells are 2.0% of the 62,291 routed cells
set spare_groups         78
set spare_bin_um         20.0
set spare_region_min_um2 100.0
set spare_region_min_um   5.0

# register name pattern, weight of each cell; the first match wins
set spare_weights {
  *.g_entry*                 1
  *.g_word*                  1
  *.ram_write_data_q*        1
  u_picker.line_data*        1
  u_allocator.*              4
  *.u_fifo.count_q*          4
  *.u_fifo.*slot_q*          4
  *.u_fifo.push_entry_q*     2
  *.u_fifo.head_*            2
  *.u_bank.ram_address_q*    2
  *.u_bank.return_*          2
  *.u_bank.read_keep_q*      2
  u_picker.*                 4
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
# 6 ps more for that error. The buffer logic keeps 20 ps of setup,
# since the clock trim after routing spends about 15 ps of it on skew.
set setup_margin 20
set hold_margin  14

# after routing, the core clock's early leaves are trimmed; slack that a
# trim may use down to, in ps
set clock_trim_clocks    {core_clk}
set trim_setup_margin_ps 10
set trim_hold_margin_ps  5

# threshold steps of a trim, each to a slower cell of the same footprint
set trim_threshold_order {SL L L R}

# ============================================================================
# pgp_top.tcl : layout settings of the slice top
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set block_masters {pgp_dim pgp_buf}

set core_margin 2.16

# partition origins sit on a common step of the M4 to M7 pitches, so that
# their pins and supply pins stay on the top's tracks
set block_grid 0.192

# regions of the top's own logic, in um
set input_column  10.0
set join_band     20.0
set south_channel 12.0
set dim_channel   12.0
set line_band      8.0

# keep-out around every partition, x and y
set macro_halo {1.08 1.08}

# the notch takes about a quarter of the bounding box, within a tenth
set notch_share {0.225 0.275}

# partitions and the top's cells over the L core, as derived at first
# placement; the outline itself follows from the partitions
set utilization     85.0
set utilization_max 87.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# port pattern, edge; the notch edges face the memory writer
set pin_sides {
  tin_*       west
  lout_data*  notch_south
  lout_*      notch_west
  reg_*       south
  scan_*      south
  core_clk    south
  cfg_clk     south
  core_rst_n  south
  cfg_rst_n   south
}

set pin_corner_space 2.0

set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn_pin_layer M9

# layer, width, spacing, pitch, offset; M8 and M9 carry the grid over the
# partitions, whose M6 pins join the M7 straps. M7 to M9 are thin, so the
# straps are as wide as the layers allow (M7 0.544 um, M8 and M9 2 um) and
# dense. The M9 offset puts two straps of its net under every bump pad.
set pdn_straps {
  M5 0.120 0.072  5.400 0.300
  M6 0.288 0.096  5.400 0.513
  M7 0.544 0.096  5.400 1.000
  M8 2.000 1.000 10.000 2.000
  M9 2.000 1.000 10.000 6.340
}

# via cut pitch by layer pair; the kit's default arrays break the V6 and V8
# spacing rules
set pdn_cut_pitch {
  M6 M7 0.078
  M8 M9 0.114
}

# bumps on M9, modelled as feed points for the drop analysis
set bump_pitch 50.0
set bump_size  16.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# top chain, partition chains that it passes in order (instance, chain);
# the top's own flops of the chain's clock follow them
set scan_chain_plan {
  0  {u_dim0 0}
  1  {u_dim1 0}
  2  {u_dim2 0}
  3  {u_dim3 0}
  4  {u_dim0 1 u_dim1 1}
  5  {u_dim2 1 u_dim3 1}
  6  {u_buf 0}
  7  {u_buf 1}
  8  {u_buf 2}
  9  {u_buf 3}
  10 {u_buf 4}
  11 {u_buf 5}
  12 {u_buf 6}
  13 {u_buf 7}
  14 {u_buf 8}
  15 {}
}
set scan_default_clock core_clk
set scan_chain_clocks  {15 cfg_clk}

# first stages of the synchronizers, each followed on its chain by the
# stage that it feeds
set scan_sync_first {*first_stage*}

set scan_stitched 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set routing_layers {M2 M7}
set clock_layers   {M4 M7}

set place_density 0.60

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# 24 groups of 16 cells are 2.0% of the 19,542 routed cells
set spare_groups         24
set spare_bin_um         20.0
set spare_region_min_um2 100.0
set spare_region_min_um   5.0

# register name pattern, weight of each cell; the first match wins
set spare_weights {
  u_tuple_input.lane_tuple*  1
  u_rowid_delay.rowid_q*     1
  u_cell_join.tuple_q*       1
  u_cell_join.lane_tuple*    1
  u_line_output.*_data*      1
  u_tuple_input.*            6
  u_reg_block.*              6
  u_ctrl_port.*              6
  u_ctrl_core.*              6
  *.valid_q*                 3
  *.lane_valid*              3
  u_line_output.*            3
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
# 6 ps more for that error. The top keeps 20 ps of setup, because
# the hold repair of the tuple inputs slows the paths that they share with
# the input's own control logic.
set setup_margin 20
set hold_margin  14

# Minimum input delay of the core_clk inputs for a second hold repair, in
# ps, against 0 in the constraints. Flat timing counts them from the
# registers of the whole hierarchy, whose mean arrival lies up to 11 ps
# ahead of the top's own at FF, and the clock trim slows the tuple input's
# leaves, the earliest of the level, by up to 10 ps at FF.
set input_hold_ports {tin_valid tin_data[*] tin_keep[*] lout_ready}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend input_hold_ports "scan_in\[$chain\]"
}
set input_hold_min_ps -16

# after routing, the core clock's early leaves are trimmed against the
# partitions' own ranges; slack that a trim may use down to, in ps
set clock_trim_clocks    {core_clk}
set trim_setup_margin_ps 10
set trim_hold_margin_ps  5

# threshold steps of a trim, each to a slower cell of the same footprint
set trim_threshold_order {SL L L R}

# the buffers one level above the leaves are trimmed first, for the early
# branches that a leaf's slowest threshold does not reach
set clock_trim_depths {2 1}

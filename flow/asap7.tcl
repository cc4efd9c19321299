# ============================================================================
# asap7.tcl : kit settings shared by every level
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# LEF tag and Liberty tag of each flavor, RVT first so that its site is found first
set vt_flavors {R RVT L LVT SL SLVT}

set cell_lefs {}
foreach {flavor vt} $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

set sram_master fakeram_256x128
set sram_lef    $platform_dir/lef/fakeram_256x128.lef
set sram_lib    $platform_dir/lib/NLDM/fakeram_256x128.lib

# corner name, Liberty tag, temperature; the layout is repaired at the
# first two, and the partitions' views are written at all three
set corners {
  slow SS 100C
  fast FF 0C
}
set view_corners {
  slow    SS 100C
  typical TT 25C
  fast    FF 0C
}

proc corner_libs {tag} {
  global platform_dir vt_flavors
  set libs {}
  foreach {flavor vt} $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $libs
}

# ----------------------------------------------------------------------------
# Rows, tracks and taps
# ----------------------------------------------------------------------------

set site       asap7sc7p5t
set site_width 0.054
set row_height 0.270

# layer, x offset, x pitch, y offset, y pitch
set track_grid {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
}

# least width of the pin layers
set pin_widths {M4 0.024 M5 0.024 M6 0.032 M7 0.032}

# M2 has seven tracks in each row, on the cells' pin grid, not one even pitch
set m2_track_offsets {0.045 0.081 0.117 0.153 0.189 0.225 0.270}

set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25.0
set tap_reach_limit 30.0

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------

# plain flop, scan flop; both give QN only, so the data path keeps its polarity
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# cells that repair may not add; the thin xp cells crowd the pins, and the
# flops without a scan twin would escape the chains
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}

# The kit's hold cells are thin xp cells too, but their two pins stand at the
# cell's far edges. Only hold repair may add them, in RVT, which gives the
# most delay for their area. HB1 and HB2 are left out, because with them the
# repair strung several cells of a buffer's delay where one larger cell serves.
set hold_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# buffer that a port gets again where a repair left logic on it; the scan
# enable is held constant in both modes and fans out through a tree of its own
set port_buffer      BUFx2_ASAP7_75t_R
set unbuffered_ports {scan_en}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# kind, master, cells a group, level that its inputs are tied to. Each gate
# is tied to the level that turns on its series stack (high for the NAND and
# the AOI, low for the rest), so that no inner node of a spare floats. The
# x1 cells are used because the thin xp cells are barred for crowded pins,
# which a metal-only change cannot work around. RVT is the threshold of 94%
# to 99% of every level's synthesized logic, and keeps the SLVT share down.
set spare_mix {
  dff    SDFHx1_ASAP7_75t_R   2  low
  nand2  NAND2x1_ASAP7_75t_R  2  high
  nor2   NOR2x1_ASAP7_75t_R   2  low
  inv    INVx1_ASAP7_75t_R    2  low
  buf    BUFx2_ASAP7_75t_R    1  low
  bufx4  BUFx4f_ASAP7_75t_R   1  low
  xor2   XOR2x1_ASAP7_75t_R   1  low
  aoi22  AOI22x1_ASAP7_75t_R  1  high
  oai22  OAI22x1_ASAP7_75t_R  1  low
}

# level, kind, tie cell; loads on one tie cell at most
set spare_tie_cells {
  low   tielo  TIELOx1_ASAP7_75t_R
  high  tiehi  TIEHIx1_ASAP7_75t_R
}
set spare_tie_fanout 8

# flop pins left to the clock tree and the scan stitch
set spare_flop_pins {CLK SE SI}
set spare_clock     core_clk

# rows that one group spans before legalization
set spare_group_rows 3

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One strong SLVT pair for every level of the tree and one cell at every
# leaf, so that leaf delays differ only by load. Mixed leaf sizes spread the
# leaf delay by 24 ps in the buffer partition.
set clock_buffers     {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_leaf_buffer BUFx12f_ASAP7_75t_SL
set clock_delay_buffer BUFx2_ASAP7_75t_SL

# the kit's estimate prices clock wires at 51 ohm/um, M5 carries them at 19
set clock_wire_layer M5

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# rows are filled after routing, where decap cells can break spacing to wires;
# each threshold has fillers of its own implant
set filler_cells {}
foreach {flavor vt} $vt_flavors {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

set rcx_rules $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set rc_script $platform_dir/setRC.tcl

# M8 and M9 have no resistance in the kit's estimate, so the top's grid gets these
set upper_layer_rc {
  M8 8.4e-3
  M9 8.9e-3
}

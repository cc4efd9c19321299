# ============================================================================
# cts.tcl : clock trees, SRAM clocks on the register tree, repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build_dir/5_place.odb
read_timing_corners
set_timing_scene
set_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clocks off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers, so their clock pins are taken off until the
# register tree stands.
set sram_clocks {}
foreach sram [sram_instances] {
  set pin [$sram findITerm clk]
  $pin disconnect
  lappend sram_clocks $pin
}

# ----------------------------------------------------------------------------
# Clock gates at their loads
# ----------------------------------------------------------------------------

# Placement leaves a gate near its enable logic, up to 65 um from its
# registers, so the gated branch would carry a long wire that the tree
# cannot balance once routed. Each gate goes to the centre of its loads.
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load getInst] eq $gate} {
      continue
    }
    lassign [center [[$load getInst] getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  if {$loads > 0} {
    $gate setLocation [ord::microns_to_dbu [expr {$sum_x / $loads}]] [ord::microns_to_dbu [expr {$sum_y / $loads}]]
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer $clock_leaf_buffer -max_skew $clock_max_skew

# ----------------------------------------------------------------------------
# Partition branches against their own insertion delay
# ----------------------------------------------------------------------------

if {[llength $block_masters] > 0} {
  source $flow_dir/stages/clock_balance.tcl
  balance_clock core_clk {estimate_parasitics -placement}
}

# ----------------------------------------------------------------------------
# SRAM clocks on the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of the nearest leaf's kind from that leaf's input
# net, so it is clocked with the registers beside it. A leaf is a clock
# buffer that drives register clock pins.
# A leaf behind a clock gate would gate the SRAM's clock with it, so only
# leaves whose input traces back to the root through buffers and inverters
# are taken. A buffer that clocks only clock gates sits near the root, and
# a copy of it would clock the SRAM far ahead of the registers, so a leaf
# must clock a register.
proc ungated {inst} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver ""
    foreach term [[$input getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return 1
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

set leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {[[$inst getMaster] isSequential] || $output eq "NULL" || [$output getNet] eq "NULL"
      || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  foreach load [[$output getNet] getITerms] {
    set load_master [[$load getInst] getMaster]
    if {[[$load getMTerm] getName] eq "CLK" && [$load_master isSequential]
        && ![string match ICG* [$load_master getName]] && [ungated $inst]} {
      lappend leaves $inst
      break
    }
  }
}

set added 0
foreach pin $sram_clocks {
  lassign [center [$pin getBBox]] pin_x pin_y
  set nearest ""
  set best 1e30
  foreach leaf $leaves {
    lassign [center [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  incr added
  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$added]
  set net [odb::dbNet_create $block sram_clock_$added]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [ord::microns_to_dbu $pin_x] [ord::microns_to_dbu $pin_y]
  $buffer setPlacementStatus PLACED
  puts "clock: [[$pin getInst] getName] on a copy of [$nearest getName], [format %.1f $best] um away"
}
connect_supplies
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source $flow_dir/stages/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Spare flops on ungated leaves, then held
# ----------------------------------------------------------------------------

set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_g*_dff_* [$inst getName]]} {
    continue
  }
  set driver ""
  foreach term [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]] || ![ungated $driver]} {
    error "spares: [$inst getName] is not on an ungated leaf of $spare_clock"
  }
  $inst setDoNotTouch 1
  incr spare_flops
}
puts "spares: $spare_flops flops on ungated $spare_clock leaves"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_clocked_scene {estimate_parasitics -placement}

# Hold is repaired once, on global routes. Padding made here on placement
# estimates was found doubled or idle once the clock was routed.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_1_cts
save_stage 5_1_cts

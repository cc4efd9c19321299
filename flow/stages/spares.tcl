# ============================================================================
# spares.tcl : spare cell groups placed by logic density
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Rows stop at macro halos. Every row is cut at every x where some row
# ends, and a region is a stack of the pieces of one x extent: in the top
# the input column, the join band, the south channel, each channel between
# the dimension partitions and the line band.
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_ends [um [$box xMin]] [um [$box xMax]]
}
set row_ends [lsort -real -unique $row_ends]

set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [um [$box xMin]]
  foreach end $row_ends {
    if {$end > $left + 0.001 && $end <= [um [$box xMax]] + 0.001} {
      lappend row_pieces [list $left $end [um [$box yMin]] [um [$box yMax]] $row]
      set left $end
    }
  }
}
set row_pieces [lsort -real -index 2 [lsort -real -index 0 $row_pieces]]

set regions {}
set open_regions [dict create]
foreach piece $row_pieces {
  lassign $piece x0 x1 y0 y1 row
  set key [format "%.3f %.3f" $x0 $x1]
  if {[dict exists $open_regions $key]} {
    set index [dict get $open_regions $key]
    lassign [lindex $regions $index] rx0 rx1 ry0 ry1 rows
    if {abs($ry1 - $y0) < 0.001} {
      lset regions $index [list $rx0 $rx1 $ry0 $y1 [linsert $rows end $row]]
      continue
    }
  }
  dict set open_regions $key [llength $regions]
  lappend regions [list $x0 $x1 $y0 $y1 [list $row]]
}

# ----------------------------------------------------------------------------
# Placed logic by bin
# ----------------------------------------------------------------------------

proc logic_weight {name} {
  global spare_weights
  foreach {pattern weight} $spare_weights {
    if {[string match $pattern $name]} {
      return $weight
    }
  }
  return 1
}

# bin: region, x0, x1, y0, y1; its cells as x, y, weight
set bins {}
set region_bins {}
# regions narrower than a group take none
foreach region $regions {
  lassign $region x0 x1 y0 y1
  set usable [expr {min($x1 - $x0, $y1 - $y0) >= $spare_region_min_um}]
  set columns [expr {max(1, round(($x1 - $x0) / $spare_bin_um))}]
  set lines   [expr {max(1, round(($y1 - $y0) / $spare_bin_um))}]
  set width  [expr {($x1 - $x0) / $columns}]
  set height [expr {($y1 - $y0) / $lines}]
  set first [llength $bins]
  for {set line 0} {$line < $lines} {incr line} {
    for {set step 0} {$step < $columns} {incr step} {
      set column [expr {$line % 2 ? $columns - 1 - $step : $step}]
      lappend bins [list [llength $region_bins] [expr {$x0 + $column * $width}] [expr {$x0 + ($column + 1) * $width}] \
                      [expr {$y0 + $line * $height}] [expr {$y0 + ($line + 1) * $height}]]
    }
  }
  lappend region_bins [list $first [llength $bins] $columns $lines $width $height $usable]
}

set bin_cells [lrepeat [llength $bins] {}]
set bin_weight [lrepeat [llength $bins] 0.0]
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  lassign [center [$inst getBBox]] x y
  if {[string match SDF* [$master getName]]} {
    lappend flops [list $x $y $inst]
  }
  set region_index 0
  foreach region $regions {
    lassign $region x0 x1 y0 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lassign [lindex $region_bins $region_index] first last columns lines width height usable
      if {!$usable} {
        break
      }
      set column [expr {min($columns - 1, int(($x - $x0) / $width))}]
      set line   [expr {min($lines - 1, int(($y - $y0) / $height))}]
      set step [expr {$line % 2 ? $columns - 1 - $column : $column}]
      set bin [expr {$first + $line * $columns + $step}]
      set weight [logic_weight $name]
      lset bin_cells $bin [linsert [lindex $bin_cells $bin] end [list $x $y $weight]]
      lset bin_weight $bin [expr {[lindex $bin_weight $bin] + $weight}]
      break
    }
    incr region_index
  }
}

# ----------------------------------------------------------------------------
# Groups by bin
# ----------------------------------------------------------------------------

# Every region of some size first gets one group in its heaviest bin, so
# that the channels and bands are never left without spares. The rest are
# spread over all bins in proportion to weight, in bin order.
set bin_groups [lrepeat [llength $bins] 0]
set reserved 0
set region_index 0
foreach region $regions {
  lassign $region x0 x1 y0 y1
  lassign [lindex $region_bins $region_index] first last columns lines width height usable
  incr region_index
  if {!$usable || ($x1 - $x0) * ($y1 - $y0) < $spare_region_min_um2} {
    continue
  }
  set best $first
  for {set bin $first} {$bin < $last} {incr bin} {
    if {[lindex $bin_weight $bin] > [lindex $bin_weight $best]} {
      set best $bin
    }
  }
  if {[lindex $bin_weight $best] == 0} {
    set best [expr {($first + $last) / 2}]
  }
  lset bin_groups $best [expr {[lindex $bin_groups $best] + 1}]
  incr reserved
}
set spread [expr {$spare_groups - $reserved}]
if {$spread < 0} {
  error "spares: $reserved regions need a group each, only $spare_groups groups are set"
}

set total 0.0
foreach weight $bin_weight {
  set total [expr {$total + $weight}]
}
set passed 0.0
set next 0
for {set bin 0} {$bin < [llength $bins]} {incr bin} {
  set passed [expr {$passed + [lindex $bin_weight $bin]}]
  while {$next < $spread && ($next + 0.5) * $total / $spread < $passed} {
    lset bin_groups $bin [expr {[lindex $bin_groups $bin] + 1}]
    incr next
  }
}

# Groups sharing a bin take equal shares of its weight along its longer
# side, each at the centroid of its share.
set points {}
for {set bin 0} {$bin < [llength $bins]} {incr bin} {
  set count [lindex $bin_groups $bin]
  if {$count == 0} {
    continue
  }
  lassign [lindex $bins $bin] region_index x0 x1 y0 y1
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set cells [lsort -real -index $axis [lindex $bin_cells $bin]]
  set share [expr {[lindex $bin_weight $bin] / $count}]
  for {set group 0} {$group < $count} {incr group} {
    if {[llength $cells] == 0} {
      set fraction [expr {($group + 0.5) / $count}]
      if {$axis == 0} {
        lappend points [list $region_index [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {($y0 + $y1) / 2}]]
      } else {
        lappend points [list $region_index [expr {($x0 + $x1) / 2}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
      }
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set sum 0.0
    set low [expr {$group * $share}]
    set high [expr {($group + 1) * $share}]
    set passed 0.0
    foreach cell $cells {
      lassign $cell x y weight
      set middle [expr {$passed + $weight / 2.0}]
      set passed [expr {$passed + $weight}]
      if {$middle >= $low && $middle < $high} {
        set sum_x [expr {$sum_x + $x * $weight}]
        set sum_y [expr {$sum_y + $y * $weight}]
        set sum [expr {$sum + $weight}]
      }
    }
    lappend points [list $region_index [expr {$sum_x / $sum}] [expr {$sum_y / $sum}]]
  }
}

# ----------------------------------------------------------------------------
# Clock and scan enable of the nearest registers
# ----------------------------------------------------------------------------

# Before the tree the ungated registers sit on the clock port's net or
# behind plain buffers; clock gate outputs are not followed.
set ungated_nets [dict create]
set pending [list [[$block findBTerm $spare_clock] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set ungated_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isSequential] && [string match {BUF*} [$master getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

proc nearest_flop {x y {nets {}}} {
  global flops
  set best ""
  set distance 1e30
  foreach flop $flops {
    lassign $flop flop_x flop_y inst
    set here [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$here < $distance} {
      if {[llength $nets] && ![dict exists $nets [[[$inst findITerm CLK] getNet] getName]]} {
        continue
      }
      set distance $here
      set best $inst
    }
  }
  if {$best eq ""} {
    error "spares: no register found near $x $y"
  }
  return $best
}

# ----------------------------------------------------------------------------
# Cells, ties and connections
# ----------------------------------------------------------------------------

proc spare_name {group kind index} {
  format "spare_g%03d_%s%s" $group $kind [expr {$index eq "" ? "" : "_$index"}]
}

set group 0
set spare_cells {}
set tie_nets {}
set spare_area 0.0
foreach point $points {
  lassign $point region_index x y
  set rows [lindex $regions $region_index 4]

  # cells of the group, ties last
  set members {}
  set loads [dict create low {} high {}]
  foreach {kind master count tie} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] [spare_name $group $kind $index]]
      lappend members $inst
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni $spare_flop_pins} {
          dict lappend loads $tie $iterm
        }
      }
    }
  }
  set tie_index 0
  foreach {tie kind tie_master} $spare_tie_cells {
    set chunks [dict get $loads $tie]
    set count 0
    while {[llength $chunks]} {
      set inst [odb::dbInst_create $block [$db findMaster $tie_master] [spare_name $group $kind $count]]
      set net [odb::dbNet_create $block [spare_name $group tie$tie_index ""]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $chunks 0 [expr {$spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      set chunks [lrange $chunks $spare_tie_fanout end]
      lappend members $inst
      lappend tie_nets $net
      incr count
      incr tie_index
    }
  }

  # flops on the nearest ungated clock net and the nearest scan enable
  set clock_net [[[nearest_flop $x $y $ungated_nets] findITerm CLK] getNet]
  set enable_net [[[nearest_flop $x $y] findITerm SE] getNet]
  foreach inst $members {
    if {[[$inst getMaster] isSequential]} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $enable_net
    }
  }

  # three rows of the region around the point, left to the legalizer
  set width 0.0
  foreach inst $members {
    set width [expr {$width + [um [[$inst getMaster] getWidth]]}]
  }
  set line_width [expr {$width / $spare_group_rows}]
  set row_count [llength $rows]
  set nearest 0
  for {set index 0} {$index < $row_count} {incr index} {
    lassign [center [[lindex $rows $index] getBBox]] row_x row_y
    lassign [center [[lindex $rows $nearest] getBBox]] best_x best_y
    if {abs($row_y - $y) < abs($best_y - $y)} {
      set nearest $index
    }
  }
  set start [expr {max(0, min($row_count - $spare_group_rows, $nearest - $spare_group_rows / 2))}]
  set line 0
  set used 0.0
  foreach inst $members {
    set row [lindex $rows [expr {min($row_count - 1, $start + $line)}]]
    set box [$row getBBox]
    set cell_width [um [[$inst getMaster] getWidth]]
    set left [expr {max([um [$box xMin]], min([um [$box xMax]] - $line_width, $x - $line_width / 2))}]
    set site_x [expr {[um [$box xMin]] + round(($left + $used - [um [$box xMin]]) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation [ord::microns_to_dbu $site_x] [$box yMin]
    $inst setPlacementStatus PLACED
    set used [expr {$used + $cell_width}]
    if {$used >= $line_width - 0.01 && $line < $spare_group_rows - 1} {
      incr line
      set used 0.0
    }
    set spare_area [expr {$spare_area + $cell_width * $row_height}]
    lappend spare_cells $inst
  }
  incr group
}
connect_supplies

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Repair may never size, buffer or remove a spare. The flops are held only
# after the tree and the scan reorder, which still connect their clock and
# scan pins.
foreach inst $spare_cells {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

set flop_count [llength [lsearch -all [lmap inst $spare_cells {[$inst getMaster] isSequential}] 1]]
puts [format "spares: %d groups (%d for regions) in %d regions, %d cells, %d flops, %d tie nets, %.1f um2" \
        $group $reserved [llength $regions] [llength $spare_cells] $flop_count [llength $tie_nets] $spare_area]

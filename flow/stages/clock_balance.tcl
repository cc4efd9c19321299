# ============================================================================
# clock_balance.tcl : top clock branches centred on partition insertion
# ============================================================================

# A partition's registers are clocked at its pin's arrival plus the spread
# that its own clock report gives, which the tree builder knows only as its
# view's single figure. Each branch of the top's tree is timed here as the
# range of its registers, the partitions' included, and a branch whose
# range is centred early is delayed at its root by buffers until it is
# centred with the latest one. This is repeated down the branches that hold
# a partition pin.
proc partition_range {master} {
  set file [open $::env(BUILD_ROOT)/$master/reports/clock_slow.json]
  set text [read $file]
  close $file
  regexp {"min_ps": ([-0-9.]+)} $text -> low
  regexp {"max_ps": ([-0-9.]+)} $text -> high
  list $low $high
}

proc branch_range {term} {
  global block_masters
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  if {$master in $block_masters} {
    set arrival [expr {[get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] arrival_max_rise]}]
    lassign [partition_range $master] low high
    return [list [expr {$arrival + $low}] [expr {$arrival + $high}] 1]
  }
  if {[[$inst getMaster] isSequential]} {
    set arrival [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] arrival_max_rise]
    return [list $arrival $arrival 0]
  }
  set low 1e9
  set high -1e9
  set partitions 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [branch_range $load] load_low load_high load_partitions
        set low [expr {min($low, $load_low)}]
        set high [expr {max($high, $load_high)}]
        incr partitions $load_partitions
      }
    }
  }
  list $low $high $partitions
}

proc balance_branches {net depth} {
  global clock_delay_buffer
  set block [ord::get_db_block]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  set latest -1e9
  foreach term $loads {
    lassign [branch_range $term] low high
    set latest [expr {max($latest, ($low + $high) / 2)}]
  }
  foreach term $loads {
    set inst [$term getInst]
    lassign [branch_range $term] low high partitions
    set count 0
    # a buffer that would leave the branch further off than before is
    # taken out again
    while {$latest - ($low + $high) / 2 > 4.0 && $count < 8} {
      set before [expr {$latest - ($low + $high) / 2}]
      set net_before [$term getNet]
      lassign [center [$inst getBBox]] x y
      set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$inst getName]/[[$term getMTerm] getName]] \
        -location [list $x $y] -buffer_name clock_delay -net_name clock_delay_net]
      {*}$::clock_parasitics
      lassign [branch_range $term] low high partitions
      if {abs($latest - ($low + $high) / 2) >= $before} {
        set buffer [$block findInst [get_full_name $buffer]]
        set net_after [$term getNet]
        $term disconnect
        $term connect $net_before
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net_after
        {*}$::clock_parasitics
        lassign [branch_range $term] low high partitions
        break
      }
      incr count
    }
    if {$count > 0} {
      puts [format "clock: %s delayed by %d buffers, centred at %.1f ps against %.1f" [$inst getName] $count [expr {($low + $high) / 2}] $latest]
    }
    set output [$inst findITerm Y]
    if {$depth < 6 && $partitions > 0 && $output ne "NULL" && [$output getNet] ne "NULL"} {
      balance_branches [$output getNet] [expr {$depth + 1}]
    }
  }
}

proc balance_clock {name parasitics} {
  set ::clock_parasitics $parasitics
  {*}$parasitics
  balance_branches [[ord::get_db_block] findNet $name] 0
}

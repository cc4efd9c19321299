# ============================================================================
# scan_stitch.tcl : scan chains stitched in placement order
# ============================================================================

set block [ord::get_db_block]

# names go to the chain records as the netlist writes them, without the
# database's escapes
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

if {![info exists scan_sync_first]} {
  set scan_sync_first {}
}

# ----------------------------------------------------------------------------
# Clock of every register
# ----------------------------------------------------------------------------

# The clock ports' nets are followed through buffers, inverters and clock
# gates; a partition counts by its clock pin, an SRAM not at all.
set clock_of {}
foreach clock_port {core_clk cfg_clk} {
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL"} {
    continue
  }
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[$master getName] in $block_masters} {
          dict set clock_of [plain_name $inst] $clock_port
        }
      } elseif {[string match ICG* [$master getName]]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential]} {
        dict set clock_of [plain_name $inst] $clock_port
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Flops, partition scan pins and ports
# ----------------------------------------------------------------------------

# A synchronizer's first stage is followed on its chain by the stage it
# feeds, so that no chain ends on it and its output stays inside the pair.
# The feed passes the reset gate, so two levels of logic are followed.
proc next_stage {inst} {
  set found {}
  set pending [list [[$inst findITerm QN] getNet] 0]
  while {[llength $pending]} {
    lassign $pending net depth
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match SDF* [[$load getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found [plain_name $load]
        }
      } elseif {$depth < 2 && ![[$load getMaster] isSequential] && ![[$load getMaster] isBlock]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan stitch: synchronizer stage [plain_name $inst] feeds [llength $found] flops"
  }
  return [lindex $found 0]
}

set cells_file $build_dir/scan_cells.tsv
set cells [open $cells_file w]
set flop_count 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} {
    if {![dict exists $clock_of $name]} {
      error "scan stitch: no clock reaches $name"
    }
    set follower -
    foreach pattern $scan_sync_first {
      if {[string match $pattern $name]} {
        set follower [next_stage $inst]
      }
    }
    puts $cells [join [list flop $name {*}[center [$inst getBBox]] [dict get $clock_of $name] $follower] \t]
    incr flop_count
  } elseif {[$master isBlock] && [$master getName] in $block_masters} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match scan_in* $pin] || [string match scan_out* $pin]} {
        puts $cells [join [list pin $name [$master getName] $pin {*}[center [$iterm getBBox]] \
                             [dict get $clock_of $name]] \t]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    puts $cells [join [list port [$bterm getName] {*}[center [$bterm getBBox]]] \t]
  }
}
close $cells

exec python3 $flow_dir/scan_chains.py $level $cells_file --out $build_dir >@ stdout

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------

source $flow_dir/stages/scan_links.tcl
set chain_count [apply_scan_links $build_dir/scan_links.tsv scan_link]
puts "scan stitch: $flop_count scan flops on $chain_count chains"

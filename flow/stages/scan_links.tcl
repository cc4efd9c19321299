# ============================================================================
# scan_links.tcl : scan chain links from a planned order
# ============================================================================

proc link_term {instances fields pin} {
  global block
  switch [lindex $fields 0] {
    port {
      return [$block findBTerm [lindex $fields 1]]
    }
    flop {
      return [[dict get $instances [lindex $fields 1]] findITerm $pin]
    }
    pin {
      return [[dict get $instances [lindex $fields 1]] findITerm [lindex $fields 2]]
    }
  }
}

# A net that nothing reads any more loses the buffers, inverters and tie
# cells that drove it, back to a net that something else still reads
proc remove_unread {net} {
  global block
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    if {![regexp {^(BUF|INV|CKINV|HB|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

# Each line holds a source (scan input port, flop or partition scan output)
# and the sink that it drives next (flop, partition scan input or scan
# output port); new nets take the prefix; returns the number of chains
proc apply_scan_links {file prefix} {
  global block
  set instances {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] || [$master isBlock]} {
      dict set instances [string map {\\ {}} [$inst getName]] $inst
    }
  }

  set chains 0
  set created 0
  set links [open $file]
  foreach line [split [string trim [read $links]] \n] {
    if {$line eq ""} {
      continue
    }
    set fields [split $line \t]
    set split [expr {[lindex $fields 0] eq "pin" ? 3 : 2}]
    set source [link_term $instances [lrange $fields 0 [expr {$split - 1}]] QN]
    set sink_fields [lrange $fields $split end]
    set sink [link_term $instances $sink_fields SI]
    if {[lindex $sink_fields 0] eq "port"} {
      incr chains
    }

    set net [$source getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${prefix}_[incr created]]
      $source connect $net
    }
    set old [$sink getNet]
    if {$old eq $net} {
      continue
    }
    if {$old ne "NULL"} {
      $sink disconnect
      remove_unread $old
    }
    $sink connect $net
  }
  close $links
  return $chains
}

# ============================================================================
# scan_swap.tcl : plain flops to scan flops, enable tied to scan_en
# ============================================================================

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

if {![info exists scan_keep_plain]} {
  set scan_keep_plain {}
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> cell flavor]} {
    continue
  }
  if {![dict exists $scan_twins $cell]} {
    continue
  }
  set name [$inst getName]
  set plain 0
  foreach pattern $scan_keep_plain {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    incr kept
    continue
  }

  # the scan flop has two more pins, which odb will not swap in place,
  # so the flop is made anew under its own name and rewired
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $cell]$flavor] $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }

  # the test input stays open until the chains are stitched after placement
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops swapped, $kept kept plain"

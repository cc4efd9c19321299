# ============================================================================
# check_placed.tcl : constraints, macros and supplies of a placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build_dir/4_place_global.odb
read_timing
set block [ord::get_db_block]

set faults {}

# a bad case is checked under a name of its own, so the level's own record stays
set check_name check_placed
if {[info exists ::env(CHECK_NAME)]} {
  set check_name $::env(CHECK_NAME)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# an SDC line whose objects are missing only warns, so the warnings of
# read_sdc are caught and counted
sta::redirect_string_begin
read_sdc $::env(SDC_FUNC)
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages \n] {
  if {[regexp {not found|matches nothing|no match} $line]} {
    lappend faults "constraint: $line"
  }
}
source $rc_script
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_messages [sta::redirect_string_end]

# scan inputs stay open until the chains are stitched, so an open SI pin is
# no fault here; every other pin listed is
set open_scan_inputs 0
foreach line [split $setup_messages \n] {
  if {[regexp {^Warning: (.*)} $line -> warning]} {
    set kind $warning
    continue
  }
  set pin [string trim $line]
  if {$pin eq ""} {
    continue
  }
  if {[string match */SI $pin]} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr open_scan_inputs
      continue
    }
  }
  lappend faults "timing: $kind $pin"
}
puts "check_placed: $open_scan_inputs open scan inputs, left for stitching"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# cells are not legalized yet, so the grid is checked on its own and the
# cells by their supply connections above
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/${check_name}_$net.rpt} message]} {
    lappend faults "supply: $net grid: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set file [open $report_dir/$check_name.txt w]
foreach fault $faults {
  puts $file $fault
}
close $file
puts "$check_name: [llength $faults] faults, [llength $macros] macros"
foreach fault [lrange $faults 0 19] {
  puts "  $fault"
}
if {[llength $faults] > 0} {
  exit 1
}

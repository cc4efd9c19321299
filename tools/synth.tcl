# ============================================================================
# synth.tcl : mapped netlist of one level at the slow corner
# ============================================================================

# Words from make: top, files, sdc, sdc_dir, out, threads, boxes, libs, lefs,
# rc, dont_use
foreach {name value} $argv { set $name $value }
file mkdir $out/reports

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells come first because the first library sets the units (ps, fF)
foreach lib $libs { read_liberty $lib }
set_dont_use $dont_use
read_lef $lefs
flow_source $rc

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their RTL names and polarity, also equal and constant ones,
# so that the RTL check of sign-off pairs every flop with its source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A four-state simulation of the netlist shows no unknown value after reset
# where the RTL has none, also where both arms of a choice agree
set_design_rules -needed_arms

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

set sources {}
set includes {}
set list [open $files]
foreach line [split [read $list] "\n"] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
        if {[string match +incdir+* $word]} {
            lappend includes -include [string range $word 8 end]
        } else {
            lappend sources $word
        }
    }
}
close $list

set box_options {}
foreach box $boxes { lappend box_options -blackbox $box }
read_rtl -top $top {*}$includes {*}$box_options $sources

read_sdc -read_dir $sdc_dir $sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The inner stages guide the equivalence proof
synthesize -stages $out/synth_stages

write_netlist $out/1_synth.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                > $out/reports/synth_results.txt
report_estimate -path_count 4 > $out/reports/synth_estimate.txt
report_checks -path_count 20 -format end > $out/reports/synth_ends.txt
report_checks -path_count 5   > $out/reports/synth_paths.txt
report_cell_usage             > $out/reports/synth_stat.txt
write_register_record $out/reports/synth_registers.tsv

# Cell count by kind and threshold
array set count {cells 0 flops 0 buffers 0 inverters 0 macros 0 boxes 0 R 0 L 0 SL 0}
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell area] eq ""} {
        incr count(boxes)
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        incr count(macros)
        continue
    }
    incr count(cells)
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DFFASR)} $master]} { incr count(flops) }
    if {[get_property $cell is_buffer]} { incr count(buffers) }
    if {[get_property $cell is_inverter]} { incr count(inverters) }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> threshold]} { incr count($threshold) }
}
proc share {part whole} { expr {$whole ? 100.0 * $part / $whole : 0.0} }

set summary [open $out/reports/synth_cells.txt w]
puts $summary [format "%-16s %s"     level      $top]
puts $summary [format "%-16s %d"     cells      $count(cells)]
puts $summary [format "%-16s %d"     flops      $count(flops)]
puts $summary [format "%-16s %d"     buffers    $count(buffers)]
puts $summary [format "%-16s %d"     inverters  $count(inverters)]
puts $summary [format "%-16s %d"     macros     $count(macros)]
puts $summary [format "%-16s %d"     boxes      $count(boxes)]
puts $summary [format "%-16s %.1f"   area_um2   $area]
puts $summary [format "%-16s %.1f"   slvt_pct   [share $count(SL) $count(cells)]]
puts $summary [format "%-16s %.1f"   lvt_pct    [share $count(L) $count(cells)]]
puts $summary [format "%-16s %.1f"   rvt_pct    [share $count(R) $count(cells)]]
puts $summary [format "%-16s %.1f"   wns_ps     [worst_slack -max]]
puts $summary [format "%-16s %.1f"   tns_ps     [total_negative_slack -max]]
close $summary

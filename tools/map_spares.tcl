# ============================================================================
# map_spares.tcl : patch logic mapped onto spare cell masters
# ============================================================================

# Words from make: libs, cells (a file of allowed masters), file, top, out
foreach {name value} $argv { set $name $value }

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Every cell is barred but the masters of the spare kinds
foreach lib $libs { read_liberty $lib }
set allowed [split [string trim [read [open $cells]]] "\n"]
set_dont_use *
unset_dont_use $allowed
set_port_buffer -none

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

read_rtl -top $top $file
synthesize -goal area -effort high
write_netlist $out
report_cell_usage > [file rootname $out]_cells.txt

# ============================================================================
# scan_reorder.tcl : scan chains regrouped by clock leaf
# ============================================================================

set block [ord::get_db_block]

set leaves_file $build_dir/scan_leaves.tsv
set leaves [open $leaves_file w]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    puts $leaves "[string map {\\ {}} [$inst getName]]\t[[[$inst findITerm CLK] getNet] getName]"
  }
}
close $leaves

exec python3 $flow_dir/scan_chains.py $level $leaves_file --reorder --out $build_dir >@ stdout

source $flow_dir/stages/scan_links.tcl
apply_scan_links $build_dir/scan_relinks.tsv scan_order

# ============================================================================
# write_netlist.tcl : logic netlist of a placed database
# ============================================================================

read_db $::env(DB_FILE)

# Taps, fill and decaps have no function, and the equivalence job has no
# view for them
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)

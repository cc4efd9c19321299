# ============================================================================
# handoff_spef.tcl : parasitics of one corner for the hand-off
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(HANDOFF_SOURCE)/6_final.odb

# The kit's rules hold a single process corner, model 0, which every
# corner takes, so the corners differ only in the name they carry.
set corner $::env(CORNER)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(HANDOFF_OUT)/${level}_$corner.spef

// ============================================================================
// files.f : sources of the bad reset X case
// ============================================================================

tests/cases/bad_xreset/pgp_top.sv

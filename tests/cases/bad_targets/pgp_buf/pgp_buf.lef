# ============================================================================
# pgp_buf.lef : buffer partition outline
# ============================================================================

MACRO pgp_buf
  CLASS BLOCK ;
  SIZE 40.0 BY 90.0 ;
END pgp_buf

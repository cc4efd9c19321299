# ============================================================================
# pgp_dim.lef : dimension partition outline
# ============================================================================

MACRO pgp_dim
  CLASS BLOCK ;
  SIZE 20.0 BY 20.0 ;
END pgp_dim

# ============================================================================
# pgp_top.toml : sign-off configuration of the slice top level
# ============================================================================

include = ["signoff/pgp_top.limits.toml", "signoff/pgp_top.common.toml"]

# ----------------------------------------------------------------------------
# hardened partitions
# ----------------------------------------------------------------------------
[[macro]]
name = "pgp_dim"
lef  = "build/pgp_dim/pgp_dim.lef"
gds  = "build/pgp_dim/6_final.gds"
lib  = { slow = "build/pgp_dim/pgp_dim_slow.lib", typical = "build/pgp_dim/pgp_dim_typical.lib", fast = "build/pgp_dim/pgp_dim_fast.lib" }

[[macro]]
name = "pgp_buf"
lef  = "build/pgp_buf/pgp_buf.lef"
gds  = "build/pgp_buf/6_final.gds"
lib  = { slow = "build/pgp_buf/pgp_buf_slow.lib", typical = "build/pgp_buf/pgp_buf_typical.lib", fast = "build/pgp_buf/pgp_buf_fast.lib" }

# ============================================================================
# pgp_top-early.toml : top-level constraint check before partitions route
# ============================================================================

# The partitions stand as black boxes with their RTL ports, since their
# views come only from their routed layouts.
include = ["signoff/pgp_top.limits.toml", "signoff/pgp_top.common.toml"]
name    = "pgp_top"

[[macro]]
name = "pgp_dim"

[[macro]]
name = "pgp_buf"

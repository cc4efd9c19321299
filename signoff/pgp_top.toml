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

# ----------------------------------------------------------------------------
# power feed points, written by flow/bumps.py (make build/pgp_top/power_sources.toml)
# ----------------------------------------------------------------------------
[power]
sources.VDD = [["M9", 31.760, 17.000], ["M9", 31.760, 21.000], ["M9", 31.760, 25.000], ["M9", 31.760, 29.000], ["M9", 31.760, 33.000], ["M9", 31.760, 117.000], ["M9", 31.760, 121.000], ["M9", 31.760, 125.000], ["M9", 31.760, 129.000], ["M9", 31.760, 133.000], ["M9", 31.760, 217.000], ["M9", 31.760, 221.000], ["M9", 31.760, 225.000], ["M9", 31.760, 229.000], ["M9", 31.760, 233.000], ["M9", 81.760, 67.000], ["M9", 81.760, 71.000], ["M9", 81.760, 75.000], ["M9", 81.760, 79.000], ["M9", 81.760, 83.000], ["M9", 81.760, 167.000], ["M9", 81.760, 171.000], ["M9", 81.760, 175.000], ["M9", 81.760, 179.000], ["M9", 81.760, 183.000], ["M9", 81.760, 267.000], ["M9", 81.760, 271.000], ["M9", 81.760, 275.000], ["M9", 81.760, 279.000], ["M9", 81.760, 283.000], ["M9", 131.760, 17.000], ["M9", 131.760, 21.000], ["M9", 131.760, 25.000], ["M9", 131.760, 29.000], ["M9", 131.760, 33.000], ["M9", 131.760, 117.000], ["M9", 131.760, 121.000], ["M9", 131.760, 125.000], ["M9", 131.760, 129.000], ["M9", 131.760, 133.000], ["M9", 181.760, 67.000], ["M9", 181.760, 71.000], ["M9", 181.760, 75.000], ["M9", 181.760, 79.000], ["M9", 181.760, 83.000], ["M9", 181.760, 167.000], ["M9", 181.760, 171.000], ["M9", 181.760, 175.000], ["M9", 181.760, 179.000], ["M9", 181.760, 183.000], ["M9", 231.760, 17.000], ["M9", 231.760, 21.000], ["M9", 231.760, 25.000], ["M9", 231.760, 29.000], ["M9", 231.760, 33.000], ["M9", 231.760, 117.000], ["M9", 231.760, 121.000], ["M9", 231.760, 125.000], ["M9", 231.760, 129.000], ["M9", 231.760, 133.000], ["M9", 281.760, 67.000], ["M9", 281.760, 71.000], ["M9", 281.760, 75.000], ["M9", 281.760, 79.000], ["M9", 281.760, 83.000], ["M9", 281.760, 167.000], ["M9", 281.760, 171.000], ["M9", 281.760, 175.000], ["M9", 281.760, 179.000], ["M9", 281.760, 183.000], ["M9", 331.760, 17.000], ["M9", 331.760, 21.000], ["M9", 331.760, 25.000], ["M9", 331.760, 29.000], ["M9", 331.760, 33.000], ["M9", 331.760, 117.000], ["M9", 331.760, 121.000], ["M9", 331.760, 125.000], ["M9", 331.760, 129.000], ["M9", 331.760, 133.000]]
sources.VSS = [["M9", 29.160, 67.000], ["M9", 29.160, 71.000], ["M9", 29.160, 75.000], ["M9", 29.160, 79.000], ["M9", 29.160, 83.000], ["M9", 29.160, 167.000], ["M9", 29.160, 171.000], ["M9", 29.160, 175.000], ["M9", 29.160, 179.000], ["M9", 29.160, 183.000], ["M9", 29.160, 267.000], ["M9", 29.160, 271.000], ["M9", 29.160, 275.000], ["M9", 29.160, 279.000], ["M9", 29.160, 283.000], ["M9", 79.160, 17.000], ["M9", 79.160, 21.000], ["M9", 79.160, 25.000], ["M9", 79.160, 29.000], ["M9", 79.160, 33.000], ["M9", 79.160, 117.000], ["M9", 79.160, 121.000], ["M9", 79.160, 125.000], ["M9", 79.160, 129.000], ["M9", 79.160, 133.000], ["M9", 79.160, 217.000], ["M9", 79.160, 221.000], ["M9", 79.160, 225.000], ["M9", 79.160, 229.000], ["M9", 79.160, 233.000], ["M9", 129.160, 67.000], ["M9", 129.160, 71.000], ["M9", 129.160, 75.000], ["M9", 129.160, 79.000], ["M9", 129.160, 83.000], ["M9", 129.160, 167.000], ["M9", 129.160, 171.000], ["M9", 129.160, 175.000], ["M9", 129.160, 179.000], ["M9", 129.160, 183.000], ["M9", 179.160, 17.000], ["M9", 179.160, 21.000], ["M9", 179.160, 25.000], ["M9", 179.160, 29.000], ["M9", 179.160, 33.000], ["M9", 179.160, 117.000], ["M9", 179.160, 121.000], ["M9", 179.160, 125.000], ["M9", 179.160, 129.000], ["M9", 179.160, 133.000], ["M9", 229.160, 67.000], ["M9", 229.160, 71.000], ["M9", 229.160, 75.000], ["M9", 229.160, 79.000], ["M9", 229.160, 83.000], ["M9", 229.160, 167.000], ["M9", 229.160, 171.000], ["M9", 229.160, 175.000], ["M9", 229.160, 179.000], ["M9", 229.160, 183.000], ["M9", 279.160, 17.000], ["M9", 279.160, 21.000], ["M9", 279.160, 25.000], ["M9", 279.160, 29.000], ["M9", 279.160, 33.000], ["M9", 279.160, 117.000], ["M9", 279.160, 121.000], ["M9", 279.160, 125.000], ["M9", 279.160, 129.000], ["M9", 279.160, 133.000], ["M9", 329.160, 67.000], ["M9", 329.160, 71.000], ["M9", 329.160, 75.000], ["M9", 329.160, 79.000], ["M9", 329.160, 83.000], ["M9", 329.160, 167.000], ["M9", 329.160, 171.000], ["M9", 329.160, 175.000], ["M9", 329.160, 179.000], ["M9", 329.160, 183.000]]

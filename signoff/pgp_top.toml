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
sources.VDD = [["M9", 31.500, 17.000], ["M9", 31.500, 21.000], ["M9", 31.500, 25.000], ["M9", 31.500, 29.000], ["M9", 31.500, 33.000], ["M9", 21.500, 17.000], ["M9", 21.500, 21.000], ["M9", 21.500, 25.000], ["M9", 21.500, 29.000], ["M9", 21.500, 33.000], ["M9", 31.500, 117.000], ["M9", 31.500, 121.000], ["M9", 31.500, 125.000], ["M9", 31.500, 129.000], ["M9", 31.500, 133.000], ["M9", 21.500, 117.000], ["M9", 21.500, 121.000], ["M9", 21.500, 125.000], ["M9", 21.500, 129.000], ["M9", 21.500, 133.000], ["M9", 31.500, 217.000], ["M9", 31.500, 221.000], ["M9", 31.500, 225.000], ["M9", 31.500, 229.000], ["M9", 31.500, 233.000], ["M9", 21.500, 217.000], ["M9", 21.500, 221.000], ["M9", 21.500, 225.000], ["M9", 21.500, 229.000], ["M9", 21.500, 233.000], ["M9", 81.500, 67.000], ["M9", 81.500, 71.000], ["M9", 81.500, 75.000], ["M9", 81.500, 79.000], ["M9", 81.500, 83.000], ["M9", 71.500, 67.000], ["M9", 71.500, 71.000], ["M9", 71.500, 75.000], ["M9", 71.500, 79.000], ["M9", 71.500, 83.000], ["M9", 81.500, 167.000], ["M9", 81.500, 171.000], ["M9", 81.500, 175.000], ["M9", 81.500, 179.000], ["M9", 81.500, 183.000], ["M9", 71.500, 167.000], ["M9", 71.500, 171.000], ["M9", 71.500, 175.000], ["M9", 71.500, 179.000], ["M9", 71.500, 183.000], ["M9", 81.500, 267.000], ["M9", 81.500, 271.000], ["M9", 81.500, 275.000], ["M9", 81.500, 279.000], ["M9", 81.500, 283.000], ["M9", 71.500, 267.000], ["M9", 71.500, 271.000], ["M9", 71.500, 275.000], ["M9", 71.500, 279.000], ["M9", 71.500, 283.000], ["M9", 131.500, 17.000], ["M9", 131.500, 21.000], ["M9", 131.500, 25.000], ["M9", 131.500, 29.000], ["M9", 131.500, 33.000], ["M9", 121.500, 17.000], ["M9", 121.500, 21.000], ["M9", 121.500, 25.000], ["M9", 121.500, 29.000], ["M9", 121.500, 33.000], ["M9", 131.500, 117.000], ["M9", 131.500, 121.000], ["M9", 131.500, 125.000], ["M9", 131.500, 129.000], ["M9", 131.500, 133.000], ["M9", 121.500, 117.000], ["M9", 121.500, 121.000], ["M9", 121.500, 125.000], ["M9", 121.500, 129.000], ["M9", 121.500, 133.000], ["M9", 181.500, 67.000], ["M9", 181.500, 71.000], ["M9", 181.500, 75.000], ["M9", 181.500, 79.000], ["M9", 181.500, 83.000], ["M9", 171.500, 67.000], ["M9", 171.500, 71.000], ["M9", 171.500, 75.000], ["M9", 171.500, 79.000], ["M9", 171.500, 83.000], ["M9", 181.500, 167.000], ["M9", 181.500, 171.000], ["M9", 181.500, 175.000], ["M9", 181.500, 179.000], ["M9", 181.500, 183.000], ["M9", 171.500, 167.000], ["M9", 171.500, 171.000], ["M9", 171.500, 175.000], ["M9", 171.500, 179.000], ["M9", 171.500, 183.000], ["M9", 231.500, 17.000], ["M9", 231.500, 21.000], ["M9", 231.500, 25.000], ["M9", 231.500, 29.000], ["M9", 231.500, 33.000], ["M9", 221.500, 17.000], ["M9", 221.500, 21.000], ["M9", 221.500, 25.000], ["M9", 221.500, 29.000], ["M9", 221.500, 33.000], ["M9", 231.500, 117.000], ["M9", 231.500, 121.000], ["M9", 231.500, 125.000], ["M9", 231.500, 129.000], ["M9", 231.500, 133.000], ["M9", 221.500, 117.000], ["M9", 221.500, 121.000], ["M9", 221.500, 125.000], ["M9", 221.500, 129.000], ["M9", 221.500, 133.000], ["M9", 281.500, 67.000], ["M9", 281.500, 71.000], ["M9", 281.500, 75.000], ["M9", 281.500, 79.000], ["M9", 281.500, 83.000], ["M9", 271.500, 67.000], ["M9", 271.500, 71.000], ["M9", 271.500, 75.000], ["M9", 271.500, 79.000], ["M9", 271.500, 83.000], ["M9", 281.500, 167.000], ["M9", 281.500, 171.000], ["M9", 281.500, 175.000], ["M9", 281.500, 179.000], ["M9", 281.500, 183.000], ["M9", 271.500, 167.000], ["M9", 271.500, 171.000], ["M9", 271.500, 175.000], ["M9", 271.500, 179.000], ["M9", 271.500, 183.000], ["M9", 331.500, 17.000], ["M9", 331.500, 21.000], ["M9", 331.500, 25.000], ["M9", 331.500, 29.000], ["M9", 331.500, 33.000], ["M9", 321.500, 17.000], ["M9", 321.500, 21.000], ["M9", 321.500, 25.000], ["M9", 321.500, 29.000], ["M9", 321.500, 33.000], ["M9", 331.500, 117.000], ["M9", 331.500, 121.000], ["M9", 331.500, 125.000], ["M9", 331.500, 129.000], ["M9", 331.500, 133.000], ["M9", 321.500, 117.000], ["M9", 321.500, 121.000], ["M9", 321.500, 125.000], ["M9", 321.500, 129.000], ["M9", 321.500, 133.000]]
sources.VSS = [["M9", 28.500, 67.000], ["M9", 28.500, 71.000], ["M9", 28.500, 75.000], ["M9", 28.500, 79.000], ["M9", 28.500, 83.000], ["M9", 18.500, 67.000], ["M9", 18.500, 71.000], ["M9", 18.500, 75.000], ["M9", 18.500, 79.000], ["M9", 18.500, 83.000], ["M9", 28.500, 167.000], ["M9", 28.500, 171.000], ["M9", 28.500, 175.000], ["M9", 28.500, 179.000], ["M9", 28.500, 183.000], ["M9", 18.500, 167.000], ["M9", 18.500, 171.000], ["M9", 18.500, 175.000], ["M9", 18.500, 179.000], ["M9", 18.500, 183.000], ["M9", 28.500, 267.000], ["M9", 28.500, 271.000], ["M9", 28.500, 275.000], ["M9", 28.500, 279.000], ["M9", 28.500, 283.000], ["M9", 18.500, 267.000], ["M9", 18.500, 271.000], ["M9", 18.500, 275.000], ["M9", 18.500, 279.000], ["M9", 18.500, 283.000], ["M9", 78.500, 17.000], ["M9", 78.500, 21.000], ["M9", 78.500, 25.000], ["M9", 78.500, 29.000], ["M9", 78.500, 33.000], ["M9", 68.500, 17.000], ["M9", 68.500, 21.000], ["M9", 68.500, 25.000], ["M9", 68.500, 29.000], ["M9", 68.500, 33.000], ["M9", 78.500, 117.000], ["M9", 78.500, 121.000], ["M9", 78.500, 125.000], ["M9", 78.500, 129.000], ["M9", 78.500, 133.000], ["M9", 68.500, 117.000], ["M9", 68.500, 121.000], ["M9", 68.500, 125.000], ["M9", 68.500, 129.000], ["M9", 68.500, 133.000], ["M9", 78.500, 217.000], ["M9", 78.500, 221.000], ["M9", 78.500, 225.000], ["M9", 78.500, 229.000], ["M9", 78.500, 233.000], ["M9", 68.500, 217.000], ["M9", 68.500, 221.000], ["M9", 68.500, 225.000], ["M9", 68.500, 229.000], ["M9", 68.500, 233.000], ["M9", 128.500, 67.000], ["M9", 128.500, 71.000], ["M9", 128.500, 75.000], ["M9", 128.500, 79.000], ["M9", 128.500, 83.000], ["M9", 118.500, 67.000], ["M9", 118.500, 71.000], ["M9", 118.500, 75.000], ["M9", 118.500, 79.000], ["M9", 118.500, 83.000], ["M9", 128.500, 167.000], ["M9", 128.500, 171.000], ["M9", 128.500, 175.000], ["M9", 128.500, 179.000], ["M9", 128.500, 183.000], ["M9", 118.500, 167.000], ["M9", 118.500, 171.000], ["M9", 118.500, 175.000], ["M9", 118.500, 179.000], ["M9", 118.500, 183.000], ["M9", 178.500, 17.000], ["M9", 178.500, 21.000], ["M9", 178.500, 25.000], ["M9", 178.500, 29.000], ["M9", 178.500, 33.000], ["M9", 168.500, 17.000], ["M9", 168.500, 21.000], ["M9", 168.500, 25.000], ["M9", 168.500, 29.000], ["M9", 168.500, 33.000], ["M9", 178.500, 117.000], ["M9", 178.500, 121.000], ["M9", 178.500, 125.000], ["M9", 178.500, 129.000], ["M9", 178.500, 133.000], ["M9", 168.500, 117.000], ["M9", 168.500, 121.000], ["M9", 168.500, 125.000], ["M9", 168.500, 129.000], ["M9", 168.500, 133.000], ["M9", 228.500, 67.000], ["M9", 228.500, 71.000], ["M9", 228.500, 75.000], ["M9", 228.500, 79.000], ["M9", 228.500, 83.000], ["M9", 218.500, 67.000], ["M9", 218.500, 71.000], ["M9", 218.500, 75.000], ["M9", 218.500, 79.000], ["M9", 218.500, 83.000], ["M9", 228.500, 167.000], ["M9", 228.500, 171.000], ["M9", 228.500, 175.000], ["M9", 228.500, 179.000], ["M9", 228.500, 183.000], ["M9", 218.500, 167.000], ["M9", 218.500, 171.000], ["M9", 218.500, 175.000], ["M9", 218.500, 179.000], ["M9", 218.500, 183.000], ["M9", 278.500, 17.000], ["M9", 278.500, 21.000], ["M9", 278.500, 25.000], ["M9", 278.500, 29.000], ["M9", 278.500, 33.000], ["M9", 268.500, 17.000], ["M9", 268.500, 21.000], ["M9", 268.500, 25.000], ["M9", 268.500, 29.000], ["M9", 268.500, 33.000], ["M9", 278.500, 117.000], ["M9", 278.500, 121.000], ["M9", 278.500, 125.000], ["M9", 278.500, 129.000], ["M9", 278.500, 133.000], ["M9", 268.500, 117.000], ["M9", 268.500, 121.000], ["M9", 268.500, 125.000], ["M9", 268.500, 129.000], ["M9", 268.500, 133.000], ["M9", 328.500, 67.000], ["M9", 328.500, 71.000], ["M9", 328.500, 75.000], ["M9", 328.500, 79.000], ["M9", 328.500, 83.000], ["M9", 318.500, 67.000], ["M9", 318.500, 71.000], ["M9", 318.500, 75.000], ["M9", 318.500, 79.000], ["M9", 318.500, 83.000], ["M9", 328.500, 167.000], ["M9", 328.500, 171.000], ["M9", 328.500, 175.000], ["M9", 328.500, 179.000], ["M9", 328.500, 183.000], ["M9", 318.500, 167.000], ["M9", 318.500, 171.000], ["M9", 318.500, 175.000], ["M9", 318.500, 179.000], ["M9", 318.500, 183.000]]

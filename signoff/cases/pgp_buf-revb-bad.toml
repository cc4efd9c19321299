# ============================================================================
# pgp_buf-revb-bad.toml : revision B testbench on faulty patched RTL
# ============================================================================

include = "signoff/pgp_buf.limits.toml"
name    = "pgp_buf-revb-$case"
design  = "$design"

# one faulty file in the patched RTL, chosen with -D
[vars]
case   = "lane_order"
design = "designs/cases/pgp_buf-revb-lane_order.json"

# ----------------------------------------------------------------------------
# memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

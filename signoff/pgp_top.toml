# ============================================================================
# pgp_top.toml : sign-off configuration of the slice top level
# ============================================================================

include = "signoff/pgp_top.limits.toml"
design  = "designs/pgp_top.json"

[files]
synth = "build/pgp_top/1_synth.v"
def   = "build/pgp_top/6_final.def"
gds   = "build/pgp_top/6_final.gds"

# ----------------------------------------------------------------------------
# hardened partitions and memories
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

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pgp_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pgp_top_shift.sdc"]

# ----------------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# ============================================================================
# pgp_dim.toml : sign-off configuration of the dimension partition
# ============================================================================

include = "signoff/pgp_dim.limits.toml"
design  = "designs/pgp_dim.json"

[files]
synth = "build/pgp_dim/1_synth.v"
def   = "build/pgp_dim/6_final.def"
gds   = "build/pgp_dim/6_final.gds"

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pgp_dim_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pgp_dim_shift.sdc"]

# ----------------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

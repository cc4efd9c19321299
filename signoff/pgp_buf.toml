# ============================================================================
# pgp_buf.toml : sign-off configuration of the buffer partition
# ============================================================================

include = "signoff/pgp_buf.limits.toml"
design  = "designs/pgp_buf.json"

[files]
synth = "build/pgp_buf/1_synth.v"
def   = "build/pgp_buf/6_final.def"
gds   = "build/pgp_buf/6_final.gds"

# ----------------------------------------------------------------------------
# memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pgp_buf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pgp_buf_shift.sdc"]

# ----------------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

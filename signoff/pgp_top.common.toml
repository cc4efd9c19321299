# ============================================================================
# pgp_top.common.toml : top-level settings shared by its configurations
# ============================================================================

design = "designs/pgp_top.json"

[files]
synth = "build/pgp_top/1_synth.v"
def   = "build/pgp_top/6_final.def"
gds   = "build/pgp_top/6_final.gds"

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

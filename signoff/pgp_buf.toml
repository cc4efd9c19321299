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
# port budgets, derived in the design specification
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.02, 0.375]
output_ns = [0.0, 0.29]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.02, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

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

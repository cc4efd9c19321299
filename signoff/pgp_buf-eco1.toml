# ============================================================================
# pgp_buf-eco1.toml : sign-off of the buffer partition after ECO 1
# ============================================================================

include = "signoff/pgp_buf.limits.toml"
design  = "designs/pgp_buf-eco1.json"

# revision A layouts and the ECO folders
[vars]
base = "build"
eco  = "build/eco"

[files]
synth = "$eco/pgp_buf-eco1/1_synth.v"
def   = "$eco/pgp_buf-eco1/6_final.def"
gds   = "$eco/pgp_buf-eco1/6_final.gds"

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

# ----------------------------------------------------------------------------
# ECO 1 on the routed revision A
# ----------------------------------------------------------------------------
[frozen]
start  = "$base/pgp_buf/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_allocator.loss_count_q*"]
reason = "the twelve loss counter flops of ECO 1 are new sinks on existing clock leaves beside the allocator's registers"

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved + cells_resized"
max    = 300

# ----------------------------------------------------------------------------
# faults of the bank grant with promotion
# ----------------------------------------------------------------------------
# Each fault is planted in the ECO 1 patch, so the patched RTL is made again
# from it. The loss bound of design review case S4 is measured only by the
# monitor bound into the allocator, outside sign-off's bench.
[[fault]]
name  = "lane_order"
patch = "tests/cases/faults/lane_order.patch"
build = "make eco-rtl"
fails = "bench:run/test=skewed,revision=B"

[[fault]]
name  = "flush_precedence"
patch = "tests/cases/faults/flush_precedence.patch"
build = "make eco-rtl"
fails = "bench:run/test=skewed,revision=B"

[[fault]]
name    = "shared_clear"
patch   = "tests/cases/faults/shared_clear.patch"
command = "make eco-loss-monitor"
says    = "lane 3 lost more than 11 bank grants in a row at the allocator"

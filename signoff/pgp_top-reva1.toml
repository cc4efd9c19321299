# ============================================================================
# pgp_top-reva1.toml : sign-off of the top level at revision A1
# ============================================================================

include = "signoff/pgp_top.limits.toml"
design  = "designs/pgp_top-reva1.json"

# revision A layouts and the ECO folder
[vars]
base = "build"
eco  = "build/eco"

[files]
synth = "$eco/pgp_top-reva1/1_synth.v"
def   = "$eco/pgp_top-reva1/6_final.def"
gds   = "$eco/pgp_top-reva1/6_final.gds"

# ----------------------------------------------------------------------------
# hardened partitions of revision A
# ----------------------------------------------------------------------------
[[macro]]
name = "pgp_dim"
lef  = "$base/pgp_dim/pgp_dim.lef"
gds  = "$base/pgp_dim/6_final.gds"
lib  = { slow = "$base/pgp_dim/pgp_dim_slow.lib", typical = "$base/pgp_dim/pgp_dim_typical.lib", fast = "$base/pgp_dim/pgp_dim_fast.lib" }

[[macro]]
name = "pgp_buf"
lef  = "$base/pgp_buf/pgp_buf.lef"
gds  = "$base/pgp_buf/6_final.gds"
lib  = { slow = "$base/pgp_buf/pgp_buf_slow.lib", typical = "$base/pgp_buf/pgp_buf_typical.lib", fast = "$base/pgp_buf/pgp_buf_fast.lib" }

# ----------------------------------------------------------------------------
# power feed points, written by flow/bumps.py (make build/pgp_top/power_sources.toml)
# ----------------------------------------------------------------------------
[power]
sources.VDD = [["M9", 31.500, 17.000], ["M9", 31.500, 21.000], ["M9", 31.500, 25.000], ["M9", 31.500, 29.000], ["M9", 31.500, 33.000], ["M9", 21.500, 17.000], ["M9", 21.500, 21.000], ["M9", 21.500, 25.000], ["M9", 21.500, 29.000], ["M9", 21.500, 33.000], ["M9", 31.500, 117.000], ["M9", 31.500, 121.000], ["M9", 31.500, 125.000], ["M9", 31.500, 129.000], ["M9", 31.500, 133.000], ["M9", 21.500, 117.000], ["M9", 21.500, 121.000], ["M9", 21.500, 125.000], ["M9", 21.500, 129.000], ["M9", 21.500, 133.000], ["M9", 31.500, 217.000], ["M9", 31.500, 221.000], ["M9", 31.500, 225.000], ["M9", 31.500, 229.000], ["M9", 31.500, 233.000], ["M9", 21.500, 217.000], ["M9", 21.500, 221.000], ["M9", 21.500, 225.000], ["M9", 21.500, 229.000], ["M9", 21.500, 233.000], ["M9", 81.500, 67.000], ["M9", 81.500, 71.000], ["M9", 81.500, 75.000], ["M9", 81.500, 79.000], ["M9", 81.500, 83.000], ["M9", 71.500, 67.000], ["M9", 71.500, 71.000], ["M9", 71.500, 75.000], ["M9", 71.500, 79.000], ["M9", 71.500, 83.000], ["M9", 81.500, 167.000], ["M9", 81.500, 171.000], ["M9", 81.500, 175.000], ["M9", 81.500, 179.000], ["M9", 81.500, 183.000], ["M9", 71.500, 167.000], ["M9", 71.500, 171.000], ["M9", 71.500, 175.000], ["M9", 71.500, 179.000], ["M9", 71.500, 183.000], ["M9", 81.500, 267.000], ["M9", 81.500, 271.000], ["M9", 81.500, 275.000], ["M9", 81.500, 279.000], ["M9", 81.500, 283.000], ["M9", 71.500, 267.000], ["M9", 71.500, 271.000], ["M9", 71.500, 275.000], ["M9", 71.500, 279.000], ["M9", 71.500, 283.000], ["M9", 131.500, 17.000], ["M9", 131.500, 21.000], ["M9", 131.500, 25.000], ["M9", 131.500, 29.000], ["M9", 131.500, 33.000], ["M9", 121.500, 17.000], ["M9", 121.500, 21.000], ["M9", 121.500, 25.000], ["M9", 121.500, 29.000], ["M9", 121.500, 33.000], ["M9", 131.500, 117.000], ["M9", 131.500, 121.000], ["M9", 131.500, 125.000], ["M9", 131.500, 129.000], ["M9", 131.500, 133.000], ["M9", 121.500, 117.000], ["M9", 121.500, 121.000], ["M9", 121.500, 125.000], ["M9", 121.500, 129.000], ["M9", 121.500, 133.000], ["M9", 181.500, 67.000], ["M9", 181.500, 71.000], ["M9", 181.500, 75.000], ["M9", 181.500, 79.000], ["M9", 181.500, 83.000], ["M9", 171.500, 67.000], ["M9", 171.500, 71.000], ["M9", 171.500, 75.000], ["M9", 171.500, 79.000], ["M9", 171.500, 83.000], ["M9", 181.500, 167.000], ["M9", 181.500, 171.000], ["M9", 181.500, 175.000], ["M9", 181.500, 179.000], ["M9", 181.500, 183.000], ["M9", 171.500, 167.000], ["M9", 171.500, 171.000], ["M9", 171.500, 175.000], ["M9", 171.500, 179.000], ["M9", 171.500, 183.000], ["M9", 231.500, 17.000], ["M9", 231.500, 21.000], ["M9", 231.500, 25.000], ["M9", 231.500, 29.000], ["M9", 231.500, 33.000], ["M9", 221.500, 17.000], ["M9", 221.500, 21.000], ["M9", 221.500, 25.000], ["M9", 221.500, 29.000], ["M9", 221.500, 33.000], ["M9", 231.500, 117.000], ["M9", 231.500, 121.000], ["M9", 231.500, 125.000], ["M9", 231.500, 129.000], ["M9", 231.500, 133.000], ["M9", 221.500, 117.000], ["M9", 221.500, 121.000], ["M9", 221.500, 125.000], ["M9", 221.500, 129.000], ["M9", 221.500, 133.000], ["M9", 281.500, 67.000], ["M9", 281.500, 71.000], ["M9", 281.500, 75.000], ["M9", 281.500, 79.000], ["M9", 281.500, 83.000], ["M9", 271.500, 67.000], ["M9", 271.500, 71.000], ["M9", 271.500, 75.000], ["M9", 271.500, 79.000], ["M9", 271.500, 83.000], ["M9", 281.500, 167.000], ["M9", 281.500, 171.000], ["M9", 281.500, 175.000], ["M9", 281.500, 179.000], ["M9", 281.500, 183.000], ["M9", 271.500, 167.000], ["M9", 271.500, 171.000], ["M9", 271.500, 175.000], ["M9", 271.500, 179.000], ["M9", 271.500, 183.000], ["M9", 331.500, 17.000], ["M9", 331.500, 21.000], ["M9", 331.500, 25.000], ["M9", 331.500, 29.000], ["M9", 331.500, 33.000], ["M9", 321.500, 17.000], ["M9", 321.500, 21.000], ["M9", 321.500, 25.000], ["M9", 321.500, 29.000], ["M9", 321.500, 33.000], ["M9", 331.500, 117.000], ["M9", 331.500, 121.000], ["M9", 331.500, 125.000], ["M9", 331.500, 129.000], ["M9", 331.500, 133.000], ["M9", 321.500, 117.000], ["M9", 321.500, 121.000], ["M9", 321.500, 125.000], ["M9", 321.500, 129.000], ["M9", 321.500, 133.000]]
sources.VSS = [["M9", 28.500, 67.000], ["M9", 28.500, 71.000], ["M9", 28.500, 75.000], ["M9", 28.500, 79.000], ["M9", 28.500, 83.000], ["M9", 18.500, 67.000], ["M9", 18.500, 71.000], ["M9", 18.500, 75.000], ["M9", 18.500, 79.000], ["M9", 18.500, 83.000], ["M9", 28.500, 167.000], ["M9", 28.500, 171.000], ["M9", 28.500, 175.000], ["M9", 28.500, 179.000], ["M9", 28.500, 183.000], ["M9", 18.500, 167.000], ["M9", 18.500, 171.000], ["M9", 18.500, 175.000], ["M9", 18.500, 179.000], ["M9", 18.500, 183.000], ["M9", 28.500, 267.000], ["M9", 28.500, 271.000], ["M9", 28.500, 275.000], ["M9", 28.500, 279.000], ["M9", 28.500, 283.000], ["M9", 18.500, 267.000], ["M9", 18.500, 271.000], ["M9", 18.500, 275.000], ["M9", 18.500, 279.000], ["M9", 18.500, 283.000], ["M9", 78.500, 17.000], ["M9", 78.500, 21.000], ["M9", 78.500, 25.000], ["M9", 78.500, 29.000], ["M9", 78.500, 33.000], ["M9", 68.500, 17.000], ["M9", 68.500, 21.000], ["M9", 68.500, 25.000], ["M9", 68.500, 29.000], ["M9", 68.500, 33.000], ["M9", 78.500, 117.000], ["M9", 78.500, 121.000], ["M9", 78.500, 125.000], ["M9", 78.500, 129.000], ["M9", 78.500, 133.000], ["M9", 68.500, 117.000], ["M9", 68.500, 121.000], ["M9", 68.500, 125.000], ["M9", 68.500, 129.000], ["M9", 68.500, 133.000], ["M9", 78.500, 217.000], ["M9", 78.500, 221.000], ["M9", 78.500, 225.000], ["M9", 78.500, 229.000], ["M9", 78.500, 233.000], ["M9", 68.500, 217.000], ["M9", 68.500, 221.000], ["M9", 68.500, 225.000], ["M9", 68.500, 229.000], ["M9", 68.500, 233.000], ["M9", 128.500, 67.000], ["M9", 128.500, 71.000], ["M9", 128.500, 75.000], ["M9", 128.500, 79.000], ["M9", 128.500, 83.000], ["M9", 118.500, 67.000], ["M9", 118.500, 71.000], ["M9", 118.500, 75.000], ["M9", 118.500, 79.000], ["M9", 118.500, 83.000], ["M9", 128.500, 167.000], ["M9", 128.500, 171.000], ["M9", 128.500, 175.000], ["M9", 128.500, 179.000], ["M9", 128.500, 183.000], ["M9", 118.500, 167.000], ["M9", 118.500, 171.000], ["M9", 118.500, 175.000], ["M9", 118.500, 179.000], ["M9", 118.500, 183.000], ["M9", 178.500, 17.000], ["M9", 178.500, 21.000], ["M9", 178.500, 25.000], ["M9", 178.500, 29.000], ["M9", 178.500, 33.000], ["M9", 168.500, 17.000], ["M9", 168.500, 21.000], ["M9", 168.500, 25.000], ["M9", 168.500, 29.000], ["M9", 168.500, 33.000], ["M9", 178.500, 117.000], ["M9", 178.500, 121.000], ["M9", 178.500, 125.000], ["M9", 178.500, 129.000], ["M9", 178.500, 133.000], ["M9", 168.500, 117.000], ["M9", 168.500, 121.000], ["M9", 168.500, 125.000], ["M9", 168.500, 129.000], ["M9", 168.500, 133.000], ["M9", 228.500, 67.000], ["M9", 228.500, 71.000], ["M9", 228.500, 75.000], ["M9", 228.500, 79.000], ["M9", 228.500, 83.000], ["M9", 218.500, 67.000], ["M9", 218.500, 71.000], ["M9", 218.500, 75.000], ["M9", 218.500, 79.000], ["M9", 218.500, 83.000], ["M9", 228.500, 167.000], ["M9", 228.500, 171.000], ["M9", 228.500, 175.000], ["M9", 228.500, 179.000], ["M9", 228.500, 183.000], ["M9", 218.500, 167.000], ["M9", 218.500, 171.000], ["M9", 218.500, 175.000], ["M9", 218.500, 179.000], ["M9", 218.500, 183.000], ["M9", 278.500, 17.000], ["M9", 278.500, 21.000], ["M9", 278.500, 25.000], ["M9", 278.500, 29.000], ["M9", 278.500, 33.000], ["M9", 268.500, 17.000], ["M9", 268.500, 21.000], ["M9", 268.500, 25.000], ["M9", 268.500, 29.000], ["M9", 268.500, 33.000], ["M9", 278.500, 117.000], ["M9", 278.500, 121.000], ["M9", 278.500, 125.000], ["M9", 278.500, 129.000], ["M9", 278.500, 133.000], ["M9", 268.500, 117.000], ["M9", 268.500, 121.000], ["M9", 268.500, 125.000], ["M9", 268.500, 129.000], ["M9", 268.500, 133.000], ["M9", 328.500, 67.000], ["M9", 328.500, 71.000], ["M9", 328.500, 75.000], ["M9", 328.500, 79.000], ["M9", 328.500, 83.000], ["M9", 318.500, 67.000], ["M9", 318.500, 71.000], ["M9", 318.500, 75.000], ["M9", 318.500, 79.000], ["M9", 318.500, 83.000], ["M9", 328.500, 167.000], ["M9", 328.500, 171.000], ["M9", 328.500, 175.000], ["M9", 328.500, 179.000], ["M9", 328.500, 183.000], ["M9", 318.500, 167.000], ["M9", 318.500, 171.000], ["M9", 318.500, 175.000], ["M9", 318.500, 179.000], ["M9", 318.500, 183.000]]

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
hold   = { scan_en = 0, "u_dim*/scan_in*" = 0, "u_buf/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement, and the top feeds each partition's scan inputs from its own chain flops, which the partitions ignore while scan_en is 0"

# ----------------------------------------------------------------------------
# ports that the register map leaves unread
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
          "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word aligned, so address bits [1:0] are ignored, and no register holds write data bits [31:24]"

# ----------------------------------------------------------------------------
# clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl_core.acknowledge", "u_ctrl_port.request"]
reason = "four-phase handshake levels of the register port, each held until the other side answers"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "reset pins, asserted asynchronously into the reset synchronizers of both clocks"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl_port.request_write", "u_ctrl_port.request_address", "u_ctrl_port.request_wdata"]
reason = "request fields held while the request is raised, taken by the core side when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl_core.acknowledge_rdata"]
reason = "read data held while the acknowledge is raised, taken by the port side when the synchronized acknowledge is seen"

# ----------------------------------------------------------------------------
# ECO 2 in metal on the spare cells of revision A
# ----------------------------------------------------------------------------
[frozen]
start  = "$base/pgp_top/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the stall status is wired in metal alone on the spare cells of revision A's top, whose spare flops already sit on clock leaves and scan chains, so no cell, place, pin or clock buffer may change, and the top's grid on M8 and M9 stays as built"

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved + cells_resized"
max    = 300

# ----------------------------------------------------------------------------
# faults of the stall status
# ----------------------------------------------------------------------------
# The fault is planted in the status patch, which revisions B and A1 share,
# so the patched RTL is made again from it.
[[fault]]
name  = "stall_level"
patch = "tests/cases/faults/stall_level.patch"
build = "make eco-rtl"
fails = "bench:run/test=registers,revision=A1"

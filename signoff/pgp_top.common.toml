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

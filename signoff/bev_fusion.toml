# ==============================================================================
# bev_fusion.toml                        Sign-off configuration for bev_fusion
# ==============================================================================

include = "signoff/bev_fusion.limits.toml"
design  = "design.json"

# Both clocks come from one source with aligned rising edges, and the SDC
# times them as synchronous clocks.
related_clocks = [["core_clk", "fabric_clk"]]

# ------------------------------------------------------------------------------
# Flow results
# ------------------------------------------------------------------------------

[vars]
results = "build/flow/results/ihp-sg13g2/bev_fusion/base"
final   = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$final.odb"
gds   = "$results/$final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bev_fusion_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bev_fusion_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "eight scan chains are stitched after global placement, with lockup latches between the clocks"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from fabric_clk to core_clk registers, open only while the launching clock is low"

[[allow]]
what   = "constant_output"
names  = ["obj_tdata[58]", "obj_tdata[59]", "obj_tdata[60]", "obj_tdata[61]", "obj_tdata[62]", "csr_bresp[0]", "csr_rresp[0]"]
reason = "bits 62 to 58 of both record kinds are 0, and the slave answers only OKAY (0) or SLVERR (2)"

[[allow]]
what   = "unread_input"
names  = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset is ignored"

# ------------------------------------------------------------------------------
# Reset crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "outside reset, released through rst_sync and seen by the fabric side through sync2"

[[crossing]]
scheme = "synchroniser"
from   = ["fabric_rst_n"]
modes  = ["func"]
reason = "outside reset, synchronized on assertion and release in both domains"

# ------------------------------------------------------------------------------
# Ports that the locked budgets leave out
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "core_clk"
modes    = ["func"]
driver   = "sg13g2_buf_2"
load_ff  = 10

[[timing.port]]
name     = "fabric_clk"
modes    = ["func"]
driver   = "sg13g2_buf_2"
load_ff  = 10

[[timing.port]]
name     = "*_rst_n"
modes    = ["func"]
driver   = "sg13g2_buf_2"
load_ff  = 10

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_2"
load_ff   = 10

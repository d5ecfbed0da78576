# Sign-off configuration of the flat level jute_rsp
include = "signoff/jute_rsp.limits.toml"
design = "design.json"
patience = 4

# aclk is divided from clk inside the SoC and keeps a fixed phase to it, so paths between them are timed as one
# clock domain (with 0.3 ns of pin skew in the uncertainty) rather than synchronized.
related_clocks = [["aclk", "clk"]]

# Release 1.2 goals: 5% less standard-cell area than release 1.1 (794,379 um2), and 5% less standard-cell power at
# the sign-off workload with the SRAMs' 4.45 mW unchanged (1.1: 15.174 mW in all).
[[goal]]
figure = "cell_area_um2"
max = 755000

[[goal]]
figure = "power_mw"
max = 14.65

[files]
synth = "build/flow/results/ihp-sg13g2/jute_rsp/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/jute_rsp/signed/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/jute_rsp/signed/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Hand-off views: the copies in views/ equal those that make views writes from the routed database.
[[rebuilt]]
committed = "views/jute_rsp.lef"
built = "build/views/jute_rsp.lef"

[[rebuilt]]
committed = "views/jute_rsp_*.lib"
built = "build/views/jute_rsp_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan flops, chains and the scan_out gating are added after synthesis.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching are done in the back end after synthesis"

# AXI4-Lite protection bits are not used by this slave.
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the slave serves every access alike, whatever its protection attributes"

# The slave answers only OKAY and SLVERR, so bit 0 of each response is always 0.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "only OKAY (0) and SLVERR (2) are answered"

# Registers are 32-bit words; the byte offset inside a word is not decoded.
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is a whole 32-bit word, selected by address bits 15 to 2"

# Record types are 1 to 3, so the top two bits of the type field are always 0.
[[allow]]
what = "constant_output"
names = ["rec_data[62]", "rec_data[63]"]
reason = "bits 63 to 60 carry the record type, which is 1, 2 or 3"

# Resets are asynchronous pins. In functional mode each reaches only two-flop chains of its own clock.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the two-flop rsp_reset_sync of clk"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
modes = ["func"]
reason = "asynchronous bus reset, released through the two-flop rsp_reset_sync of aclk; rsp_reset_sync_clocked samples its output with two more flops, whose copy resets every other aclk flop only at aclk edges, and holds the AXI outputs and irq at 0 from the fall until that copy rises"

# In scan test, test_mode bypasses the synchronizers and the tester drives reset directly.
[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester controls reset directly"

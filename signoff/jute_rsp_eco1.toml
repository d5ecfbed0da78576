# Sign-off configuration of release 1.1, the functional ECO on the released jute_rsp database
include = "signoff/jute_rsp.limits.toml"
name = "jute_rsp-eco1"
design = "build/eco1/design.json"
patience = 4

# aclk is divided from clk inside the SoC and keeps a fixed phase to it, so paths between them are timed as one
# clock domain (with 0.3 ns of pin skew in the uncertainty) rather than synchronized.
related_clocks = [["aclk", "clk"]]

# The patched copy's synthesis is the equivalence reference.
[files]
synth = "build/flow/results/ihp-sg13g2/jute_rsp/eco1_synth/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/jute_rsp/eco1/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/jute_rsp/eco1/6_final.gds"

# Pins and outline are frozen, so the abstract stays 1.0's. The timing models are the ECO's own.
[[rebuilt]]
committed = "views/jute_rsp.lef"
built = "build/eco1/views/jute_rsp.lef"

[[rebuilt]]
committed = "views/eco1/jute_rsp_*.lib"
built = "build/eco1/views/jute_rsp_*.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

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

# Resets are asynchronous pins released through rsp_reset_sync in functional mode.
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous resets, released through the two-flop rsp_reset_sync of their own clock"

# In scan test, test_mode bypasses the synchronizers and the tester drives reset directly.
[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester controls reset directly"

# The ECO starts from the signed-off 1.0 database. New cells take the place of fill, and only the nets that the
# change touches are routed again. The five new flops are new sinks of the clock tree, each on an existing leaf of
# its clock with fewer than eight sinks, and the tree's cells and places are unchanged.
[frozen]
start = "build/flow/results/ihp-sg13g2/jute_rsp/signed/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_detlist.dropped$_DFFE_PN0P_", "u_frame_ctrl.dropped_hold$_DFF_PN0_",
          "u_frame_ctrl.event_detections_dropped$_DFF_PN0_", "u_regs.irq_enable[3]$_SDFF_PN0_",
          "u_regs.irq_status[3]$_DFF_PN0_"]
reason = "the change's five flops are new sinks on existing leaves of their clocks"

# What the change may cost. The change's own synthesis gives 37 logic cells, 5 flops and 1 tie, 43 cells, and copy
# and hold buffers may add as many again. It touches about 110 nets, and the router also reroutes pieces of their
# neighbours, so ten times that, 2% of the block's nets, bounds the rerouted nets. No released cell may move, change
# size or go, so only fill makes room.
[[goal]]
figure = "cells_added"
max = 86

[[goal]]
figure = "nets_rerouted"
max = 1100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

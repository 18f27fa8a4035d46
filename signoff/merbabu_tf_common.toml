# Merbabu-TF sign-off settings shared by both levels

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[decks]
extra_rules = false

# Budgets that the locked entries leave open
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 7.3]

[[timing.port]]
name = "hit_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "cand_*"
modes = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]

# Crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_slave.request", "u_bridge.acknowledge"]
reason = "four-phase request and acknowledge flags of the register bridge, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_bridge.clk_active"]
reason = "the clk domain's out-of-reset flag, synchronized into hclk so that the AHB slave answers ERROR while clk is in reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_slave.request_word_write", "u_bridge.u_slave.request_word_addr", "u_bridge.u_slave.request_word_wdata"]
to = ["u_bridge.req_write", "u_bridge.req_addr", "u_bridge.req_wdata"]
reason = "the request word is held in hclk from before the request flag rises until the acknowledge returns, and clk loads it when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_word_error", "u_bridge.response_word_rdata"]
to = ["u_bridge.u_slave.hreadyout", "u_bridge.u_slave.hresp", "u_bridge.u_slave.hrdata"]
reason = "the response word is held in clk from before the acknowledge rises until the request falls, and hclk takes it when the synchronized acknowledge arrives"

# Inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the AHB-Lite slave serves bursts as single transfers and ignores protection and locking; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["hit_data[47]"]
reason = "bit 47 of a hit is reserved and ignored by the specification"

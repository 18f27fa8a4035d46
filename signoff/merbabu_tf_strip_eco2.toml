# Merbabu-TF release 1.5, revision (north strip ceded): the edge-column veto as a metal-only ECO on release 1.4
include = ["signoff/merbabu_tf_strip.limits.toml", "signoff/merbabu_tf_common.toml"]
design = "eco/design.json"
patience = 4

# The layout folders can be moved for trial runs with -D layout=... and -D start=...
[vars]
layout = "build/merbabu_tf_strip_eco2"
start = "build/merbabu_tf_strip"

[files]
synth = "build/eco/synth/merbabu_tf.v"
def = "$layout/final/merbabu_tf_strip_eco2.def"
gds = "$layout/final/merbabu_tf_strip_eco2.gds"

# The except and reason lines are written by flow/frozen_except.py from the
# ECO's list of used spares, and make frozen-except checks them against it.
[frozen]
start = "$start/final/merbabu_tf_strip.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
except = ["spare_g10_a21oi_0", "spare_g10_inv_2_0", "spare_g12_buf_4_0", "spare_g18_and2_0", "spare_g28_buf_4_0", "spare_g31_buf_4_0", "spare_g31_mux2_0", "spare_g31_nand2_0", "spare_g31_nand2_1", "spare_g31_nor2_0", "spare_g6_and2_0", "spare_g6_inv_2_0", "spare_g6_inv_2_1", "spare_g6_nand2_0", "spare_g6_nand2_1", "spare_g6_nor2_0", "spare_g6_nor2_1", "spare_g8_and2_0", "spare_g8_buf_4_0", "spare_g8_dlygate4sd3_0", "spare_g8_inv_2_0", "spare_g8_inv_2_1", "spare_g8_nand2_0", "spare_g8_nand2_1", "spare_g8_o21ai_0", "spare_g8_or2_0", "spare_g8_sdfrbpq_0", "spare_g8_sdfrbpq_1", "spare_g8_slgcp_0", "spare_g9_a21oi_0", "spare_g9_and2_0", "spare_g9_buf_4_0", "spare_g9_dlygate4sd3_0", "spare_g9_inv_2_0", "spare_g9_inv_2_1", "spare_g9_nand2_0", "spare_g9_nand2_1", "spare_g9_nor2_0", "spare_g9_or2_0", "spare_s4_dlygate4sd3_0", "spare_s8_buf_8_0", "spare_s8_buf_8_1", "_091155_", "u_csr.lane_mask[15]$_DFF_PP0_", "u_csr.resp_rdata[0]$_DFF_PP0_", "u_csr.resp_rdata[1]$_DFF_PP0_", "u_finder.select_valid$_DFF_PP0_"]
reason = "spare_g8_sdfrbpq_0 and spare_g8_sdfrbpq_1 become EDGE_VETO's flip-flops and spare_g8_slgcp_0 their clock gate; the gates spare_g10_a21oi_0, spare_g10_inv_2_0, spare_g18_and2_0, spare_g31_mux2_0, spare_g31_nand2_0, spare_g31_nand2_1, spare_g31_nor2_0, spare_g6_and2_0, spare_g6_nand2_0, spare_g6_nand2_1, spare_g6_nor2_0, spare_g6_nor2_1, spare_g8_and2_0, spare_g8_nand2_0, spare_g8_nand2_1, spare_g8_o21ai_0, spare_g8_or2_0, spare_g9_a21oi_0, spare_g9_and2_0, spare_g9_inv_2_0, spare_g9_inv_2_1, spare_g9_nand2_0, spare_g9_nand2_1, spare_g9_nor2_0 and spare_g9_or2_0 build the select, read-data, error and veto terms; the buffers spare_g12_buf_4_0, spare_g28_buf_4_0, spare_g31_buf_4_0, spare_g6_inv_2_0, spare_g6_inv_2_1, spare_g8_buf_4_0, spare_g8_inv_2_0, spare_g8_inv_2_1, spare_g9_buf_4_0, spare_s8_buf_8_0 and spare_s8_buf_8_1 drive the veto bits or copy terms whose nets have no load to spare; the delay cells spare_g8_dlygate4sd3_0, spare_g9_dlygate4sd3_0 and spare_s4_dlygate4sd3_0 mend hold; spare_g8_sdfrbpq_0 and spare_g8_sdfrbpq_1 gain a clock arrival (clocked by spare_g8_slgcp_0, now enabled); spare_g8_slgcp_0 gains a clock arrival (its enable and test enable leave their ties, so it passes the clock of leaf clknet_leaf_3_clknet_tap_c2_1); _091155_, u_csr.lane_mask[15]$_DFF_PP0_, u_csr.resp_rdata[0]$_DFF_PP0_, u_csr.resp_rdata[1]$_DFF_PP0_ and u_finder.select_valid$_DFF_PP0_ take the ECO's terms on a moved input (_091155_ A, u_csr.lane_mask[15]$_DFF_PP0_ SCD, u_csr.resp_rdata[0]$_DFF_PP0_ D, u_csr.resp_rdata[1]$_DFF_PP0_ D, u_finder.select_valid$_DFF_PP0_ D)"

# The ECO's bounds
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 106

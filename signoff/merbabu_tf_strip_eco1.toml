# Merbabu-TF release 1.3, revision: the lane mask as an ECO on release 1.2
include = ["signoff/merbabu_tf_strip.limits.toml", "signoff/merbabu_tf_common.toml"]
design = "eco/design.json"
patience = 4

# The layout folders can be moved for trial runs with -D layout=... and -D start=...
[vars]
layout = "build/merbabu_tf_strip_eco1"
start = "build/merbabu_tf_strip"

[files]
synth = "build/eco/synth/merbabu_tf.v"
def = "$layout/final/merbabu_tf_strip_eco1.def"
gds = "$layout/final/merbabu_tf_strip_eco1.gds"

# The except and reason lines are written by flow/frozen_except.py from the
# ECO's patch report, and make frozen-except checks them against it.
[frozen]
start = "$start/final/merbabu_tf_strip.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_mask_clock_leaf_*", "eco_mask_clock_root", "u_csr.lane_mask*", "u_csr.u_mask_clock_gate.u_cell"]
reason = "the mask word's clock gate, its clock buffers and its flip-flops join the register file's clock tree (eco_mask_clock_leaf_*, eco_mask_clock_root, u_csr.lane_mask*, u_csr.u_mask_clock_gate.u_cell), and the leaf that drives the threshold register's gate takes the new gate as a sink"

# The ECO's bounds: the specification's estimate plus a quarter
[[goal]]
figure = "cells_added"
max = 475

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1205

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
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
except = []
reason = ""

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
max = 125

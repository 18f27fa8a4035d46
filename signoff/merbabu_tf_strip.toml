# Merbabu-TF revision with the north strip ceded
include = ["signoff/merbabu_tf_strip.limits.toml", "signoff/merbabu_tf_common.toml"]
design = "design.json"
patience = 4

# The layout folder can be moved for trial runs with -D layout=...
[vars]
layout = "build/merbabu_tf_strip"

[files]
synth = "build/synth/merbabu_tf.v"
def = "$layout/final/merbabu_tf_strip.def"
gds = "$layout/final/merbabu_tf_strip.gds"

# Merbabu-TF base floorplan
include = ["signoff/merbabu_tf.limits.toml", "signoff/merbabu_tf_common.toml"]
design = "design.json"
patience = 4

# The layout folder can be moved for trial runs with -D layout=...
[vars]
layout = "build/merbabu_tf"

[files]
synth = "build/synth/merbabu_tf.v"
def = "$layout/final/merbabu_tf.def"
gds = "$layout/final/merbabu_tf.gds"

# Merbabu-TF base floorplan
include = ["signoff/merbabu_tf.limits.toml", "signoff/merbabu_tf_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/merbabu_tf.v"
def = "build/merbabu_tf/final/merbabu_tf.def"
gds = "build/merbabu_tf/final/merbabu_tf.gds"

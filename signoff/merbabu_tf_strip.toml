# Merbabu-TF revision with the north strip ceded
include = ["signoff/merbabu_tf_strip.limits.toml", "signoff/merbabu_tf_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/merbabu_tf.v"
def = "build/merbabu_tf_strip/final/merbabu_tf_strip.def"
gds = "build/merbabu_tf_strip/final/merbabu_tf_strip.gds"

# Merbabu-TF revision with the north strip ceded
include = "signoff/merbabu_tf_strip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/merbabu_tf.v"
def = "build/merbabu_tf_strip/final/merbabu_tf_strip.def"
gds = "build/merbabu_tf_strip/final/merbabu_tf_strip.gds"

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

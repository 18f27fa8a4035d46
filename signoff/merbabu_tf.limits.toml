# Merbabu-TF base floorplan: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size is 110,000 cells; this is a ceiling at twice that
cells = 220000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

# clocks in scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# west hit link from the abutting sorter
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

# east candidate port to the formatter across a channel
[[timing.port]]
name = "cand_*"
modes = ["func"]
output_ns = [0.0, 3.3]
load_ff = 50

# north AHB-Lite port on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 6.7]
driver = "sg13g2_buf_2"
load_ff = 30

# clocks, resets and scan pins on the south edge
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# throughput: a 160-hit event with its column scan
[[goal]]
figure = "bench_max_event_cycles"
max = 1500

# latency of a single-candidate event
[[goal]]
figure = "bench_max_latency_cycles"
max = 128

# all 24 SRAM macros present
[[goal]]
figure = "macro_area_um2"
min = 1550000

# outline at 60% utilization of the frozen netlist, within one point,
# for 1.78 to 1.83 mm2 of routed cells
[[goal]]
figure = "die_area_um2"
min = 4573000
max = 4760000

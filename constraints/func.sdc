# Merbabu-TF functional mode

set clk_period 6.666
set hclk_period 13.333
source constraints/clocks.sdc

# scan_en is held low in functional use.
set_case_analysis 0 [get_ports scan_en]
# test_mode is held low in functional use.
set_case_analysis 0 [get_ports test_mode]

source constraints/electrical.sdc

# Drive the hit link from the sorter and the AHB inputs from the fabric
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {hit_valid hit_data[*]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports ahb_* -filter "direction == input"]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_late_edge [at_mean_arrival clk]
set clk_early_edge $clk_late_edge
set hclk_late_edge [at_mean_arrival hclk]
set hclk_early_edge $hclk_late_edge

source constraints/clk_ports.sdc
source constraints/hclk_ports.sdc
source constraints/resets.sdc
source constraints/scan_ports.sdc
source constraints/crossings.sdc

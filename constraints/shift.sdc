# Merbabu-TF scan shift

# Both clocks shift at 25 MHz.
set clk_period 40.0
set hclk_period 40.0
source constraints/clocks.sdc

# scan_en is held high by the tester while shifting.
set_case_analysis 1 [get_ports scan_en]
# test_mode is held high by the tester while shifting.
set_case_analysis 1 [get_ports test_mode]

source constraints/electrical.sdc

# Drive the functional inputs from the tester
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {hit_valid hit_data[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports ahb_* -filter "direction == input"]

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

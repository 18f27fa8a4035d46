# Bus ports on hclk

# AHB-Lite slave
set_input_delay {*}$hclk_late_edge -max 7.3 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$hclk_early_edge -min 0.0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$hclk_late_edge -max 6.7 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$hclk_early_edge -min 0.0 [get_ports ahb_* -filter "direction == output"]

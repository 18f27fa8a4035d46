# Engine ports on clk

# Hit link from the abutting sorter
set_input_delay {*}$clk_late_edge -max 3.0 [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$clk_early_edge -min 0.0 [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$clk_late_edge -max 3.0 [get_ports hit_ready]
set_output_delay {*}$clk_early_edge -min 0.0 [get_ports hit_ready]

# Candidates to the formatter across the channel
set_output_delay {*}$clk_late_edge -max 3.3 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$clk_early_edge -min 0.0 [get_ports {cand_valid cand_data[*]}]

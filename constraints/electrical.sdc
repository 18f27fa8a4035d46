# Port drivers and loads

# Drive clocks, resets and test inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk hclk rst_n hresetn test_mode scan_en scan_in[*]}]

# Load the outputs
set_load 0.020 [get_ports hit_ready]
set_load 0.050 [get_ports {cand_valid cand_data[*]}]
set_load 0.030 [get_ports ahb_* -filter "direction == output"]
set_load 0.020 [get_ports {scan_out[*]}]

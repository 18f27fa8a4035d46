# Clocks

# Create the engine and bus clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Set uncertainty
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -setup 0.4 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Limit slew on the clock network
# The tree is built and repaired to this at every pin, SRAM clock pins and
# gates included, because a slow clock edge at a macro or a gate moves its
# clock arrival with the load and the corner.
set_max_transition -clock_path 0.150 [get_clocks {clk hclk}]

# Limit slew on the data paths
# About a tenth of the clk period, so that no long wire or weak driver
# spends a large share of a stage on a slow edge.
set_max_transition -data_path 0.600 [get_clocks {clk hclk}]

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
# About 15% of the clk period. An edge of 1 ns costs the next cell about
# 0.3 ns more at the slow corner than a sharp one, and the SRAM inputs keep
# their own, tighter Liberty limits.
set_max_transition -data_path 1.000 [get_clocks {clk hclk}]

# Resets

# Engine reset
# rst_n is asynchronous and reaches the clk registers through the reset synchroniser, or through its bypass in test mode, so it gets a bound of half a clk period instead of a budget.
set_max_delay [expr {$clk_period / 2}] -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock and its release is resynchronised, so a hold check against clk means nothing. The bound above stays.
set_false_path -hold -from [get_ports rst_n]

# Bus reset
# The fabric releases hresetn in step with hclk, so its release is timed like an AHB input.
set_input_delay {*}$hclk_late_edge -max 7.3 [get_ports hresetn]
set_input_delay {*}$hclk_early_edge -min 0.0 [get_ports hresetn]

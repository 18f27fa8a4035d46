# Crossings between clk and hclk

# The bridge holds each word until its handshake flag has passed a two-stage synchroniser, so one clk period bounds every path from clk to hclk.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Request words and flags into clk are held and synchronised alike, so the same bound serves the way back.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# clk and hclk are asynchronous, so hold from clk to hclk means nothing. The bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# clk and hclk are asynchronous, so hold from hclk to clk means nothing. The bound above stays.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Scan ports

# Chains 0 to 14 shift on clk, chain 15 on hclk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}

# No tester timing is given, so each side of a chain takes a quarter of its period.
set_input_delay {*}$clk_late_edge -max [expr {$clk_period / 4}] [get_ports $clk_scan_in]
set_input_delay {*}$clk_early_edge -min 0.0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_late_edge -max [expr {$clk_period / 4}] [get_ports $clk_scan_out]
set_output_delay {*}$clk_early_edge -min 0.0 [get_ports $clk_scan_out]
set_input_delay {*}$hclk_late_edge -max [expr {$hclk_period / 4}] [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_early_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_late_edge -max [expr {$hclk_period / 4}] [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_early_edge -min 0.0 [get_ports {scan_out[15]}]

# Timing of one corner

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] endpoint_slacks.tcl]
set corner $::env(TIMING_CORNER)

# Read the routes with this corner alone
# Port budgets count from the mean clock arrival of the corner in hand, as at
# sign-off. With several corners loaded, one register serves all of them.
foreach lef $lef_files {
    read_lef $lef
}
foreach lib [set ${corner}_lib_files] {
    read_liberty $lib
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Report the corner
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns
write_endpoint_slacks $::env(TIMING_TABLE) 1000 $corner $corner

# Write the port budgets' reference registers of this corner
set references [open $::env(TIMING_REFERENCES) w]
foreach clock {clk hclk} {
    lassign [at_mean_arrival $clock] - - - pin
    puts $references "$clock [get_full_name $pin]"
}
close $references

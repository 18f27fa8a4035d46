# Edge-veto ECO: timing of one corner at the touched endpoints

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] endpoint_slacks.tcl]
set corner $::env(TIMING_CORNER)

# Read the routes with this corner alone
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
set side [expr {$corner eq "fast" ? "min" : "max"}]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the worst path into each touched endpoint
set table [open $::env(TIMING_TABLE) w]
puts $table "endpoint\tcorner\tcheck\tslack_ns\tstartpoint"
foreach pin $::env(TIMING_ENDPOINTS) {
    set found [get_pins -quiet $pin]
    if {$found eq ""} {
        puts $table "$pin\t$corner\t$side\tmissing\t-"
        continue
    }
    set paths [find_timing_paths -to $found -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $table "$pin\t$corner\t$side\tunconstrained\t-"
        continue
    }
    set path [lindex $paths 0]
    puts $table [format "%s\t%s\t%s\t%.3f\t%s" $pin $corner $side [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
close $table

# Write the worst endpoints, for the comparison with sign-off
write_endpoint_slacks $::env(TIMING_WORST) 1000 $corner $corner

# Count slew, capacitance and fanout misses
report_check_types -max_slew -max_capacitance -max_fanout -violators

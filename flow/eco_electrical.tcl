# Slew and capacitance limits of an ECO's routed layout at the slow corner
# Fanout is left to sign-off: the timer's fanout count crashes on this
# layout (signal 11 in its fanout check).

source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
    read_lef $lef
}
foreach lib $slow_lib_files {
    read_liberty $lib
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Count the pins over a limit
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
report_check_types -max_slew -max_capacitance -violators
puts "eco_electrical: $violations violations"

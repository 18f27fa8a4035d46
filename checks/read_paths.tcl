# Read paths of the memories

source [file join [file dirname [info script]] clock_tree.tcl]
read_corner $::env(READ_LAYOUT) slow $::env(READ_SDC) $::env(READ_SPEF)

# Find each memory's data outputs and the register that each one feeds
set block [ord::get_db_block]
set rows [open $::env(READ_RECORDS) w]
set count 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set source [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
        set paths [find_timing_paths -from $source -path_delay max -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "read_paths: no path from [get_full_name $source]"
            continue
        }
        set path [lindex $paths 0]
        set endpoint [get_property $path endpoint]
        set slack [get_property $path slack]
        set slew [get_property $endpoint slew_max]
        set net_slew [get_property $source slew_max]
        puts $rows [join [list [get_full_name $source] [get_full_name $endpoint] $slack $slew $net_slew] \t]
        incr count
    }
}
puts $rows "end\t$count"
close $rows
puts "read_paths: $count read paths written"

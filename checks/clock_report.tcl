# Clock arrivals of one corner

source [file join [file dirname [info script]] clock_tree.tcl]
read_corner $::env(CLOCK_LAYOUT) $::env(CLOCK_CORNER) $::env(CLOCK_SDC) $::env(CLOCK_SPEF)

# Read the tree's own arrivals, without derates
unset_timing_derate
set records [open $::env(CLOCK_RECORDS) w]

# Find the port registers
# Clock, reset and test ports are left out, so only the data ports count.
set data_ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(clk|hclk|rst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} continue
    lappend data_ports $port
}
set port_registers [dict create]
set inputs [get_ports -quiet $data_ports -filter "direction == input"]
set outputs [get_ports -quiet $data_ports -filter "direction == output"]
if {[llength $inputs] > 0} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[$pin is_top_level_port]} continue
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {[$pin is_top_level_port]} continue
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# Walk each clock and write its gates and sinks
set count 0
foreach clock [get_clocks *] {
    set clock [get_full_name $clock]
    lassign [walk_clock $clock] sinks gates
    foreach gate $gates {
        lassign $gate name parent level inverted
        set arrival [clock_arrival $name/CLK $inverted max]
        puts $records [join [list gate $clock [gate_name $name] [gate_name $parent] $level $arrival] \t]
    }
    foreach sink $sinks {
        lassign $sink branch role pin level inverted
        set branch [gate_name $branch]
        set arrival [clock_arrival $pin $inverted max]
        set cell [get_full_name [get_cells -of_objects [get_pins $pin]]]
        set port_side [expr {$role eq "register" && [dict exists $port_registers $cell]}]
        set slew [get_property [get_pins $pin] slew_max]
        puts $records [join [list sink $clock $branch $role [get_full_name [get_pins $pin]] $level $arrival $port_side $slew] \t]
        incr count
    }
    puts "clock_report: $clock has [llength $sinks] sinks under [llength $gates] gates"
}
puts $records "end\t$count"
close $records

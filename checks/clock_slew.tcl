# Clock-network slews of one corner and mode

source [file join [file dirname [info script]] clock_tree.tcl]
read_corner $::env(CLOCK_LAYOUT) $::env(CLOCK_CORNER) $::env(CLOCK_SDC) $::env(CLOCK_SPEF)
set records [open $::env(CLOCK_RECORDS) w]
set count 0

# Write the rise and fall slews of a pin or port
# A pin that the clock does not reach has no slew, and is written as "none".
proc write_slews {clock class object} {
    global records count
    set values {}
    foreach edge {rise fall} {
        set value [get_property $object slew_max_$edge]
        lappend values [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : "none"}]
    }
    puts $records [join [concat [list pin $clock $class [get_full_name $object]] $values] \t]
    incr count
}

# Keep a driver whose net has loads, for the parasitics' check below
proc add_driver {pin} {
    global drivers
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend drivers [get_full_name $pin]
    }
}

# Walk each clock and read its pins
set drivers {}
foreach clock [get_clocks *] {
    set clock [get_full_name $clock]
    lassign [walk_clock $clock] sinks gates stages
    write_slews $clock port [get_ports $clock]
    lappend drivers $clock
    foreach stage $stages {
        lassign $stage branch role input output level
        write_slews $clock buffer_in [get_pins $input]
        if {$output ne ""} {
            write_slews $clock buffer_out [get_pins $output]
            add_driver [get_pins $output]
        }
    }
    foreach gate $gates {
        set output [get_pins [lindex $gate 0]/GCLK]
        write_slews $clock gate_out $output
        add_driver $output
    }
    foreach sink $sinks {
        lassign $sink branch role pin level inverted
        set class [dict get {gate gate_in register register memory memory other other} $role]
        write_slews $clock $class [get_pins $pin]
    }
    puts "clock_slew: $clock reaches [llength $stages] buffers and inverters, [llength $gates] gates and [llength $sinks] sinks"
}

# Count the netlist's own clock pins, found without the walk
# Tree buffers are found from the clock pins backwards, through every buffer
# and inverter up to the driver that is neither.
set netlist [dict create port [llength [get_clocks *]] buffer_in 0 buffer_out 0 gate_in 0 gate_out 0 register 0 memory 0]
set clock_nets {}
set clock_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $clock_pins $master_name]} {
        set pins {}
        if {[$master isBlock]} {
            foreach mterm [$master getMTerms] {
                if {[regexp {^[AB]_CLK$} [$mterm getName]]} {
                    lappend pins [$mterm getName] memory
                }
            }
        } elseif {[$master findMTerm CLK] ne "NULL"} {
            switch [clock_role $master CLK] {
                gate {lappend pins CLK gate}
                register {lappend pins CLK register}
            }
        }
        dict set clock_pins $master_name $pins
    }
    foreach {pin role} [dict get $clock_pins $master_name] {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} continue
        if {$role eq "gate"} {
            dict incr netlist gate_in
            dict incr netlist gate_out
        } else {
            dict incr netlist $role
        }
        lappend clock_nets [$iterm getNet]
    }
}
set tree_cells [dict create]
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
    set net [lindex $clock_nets $index]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $tree_cells [$inst getName]]} continue
    set role [clock_role [$inst getMaster] [[$driver getMTerm] getName]]
    if {$role ne "buffer" && $role ne "inverter"} continue
    dict set tree_cells [$inst getName] 1
    dict incr netlist buffer_in
    dict incr netlist buffer_out
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend clock_nets [$iterm getNet]
        }
    }
}
dict for {class number} $netlist {
    puts $records [join [list netlist $class $number] \t]
    incr count
}

# List the clock nets that the parasitics leave out
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
        dict set missing $name 1
    }
}
foreach driver [lsort -unique $drivers] {
    if {[dict exists $missing $driver]} {
        puts $records [join [list unannotated $driver] \t]
        incr count
    }
}

puts $records "end\t$count"
close $records

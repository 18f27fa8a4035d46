# Clock arrivals of one corner

source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] .. flow used_spares.tcl]
read_corner $::env(CLOCK_LAYOUT) $::env(CLOCK_CORNER) $::env(CLOCK_SDC) $::env(CLOCK_SPEF)

set records [open $::env(CLOCK_RECORDS) w]
set record_count 0
proc put_record {args} {
    global records record_count
    puts $records [join $args \t]
    incr record_count
}

# Time the worst hold paths of one clock, with the constraints' derates
if {$::env(CLOCK_HOLD_CLOCK) ne ""} {
    set hold_clock [get_clocks -quiet $::env(CLOCK_HOLD_CLOCK)]
    if {$hold_clock eq ""} {
        error "no clock $::env(CLOCK_HOLD_CLOCK) to time hold paths of"
    }
    set paths [find_timing_paths -path_delay min -from $hold_clock -to $hold_clock \
                   -group_path_count $::env(CLOCK_HOLD_PATHS) -endpoint_path_count 1]
    foreach path $paths {
        set ends {}
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            set cell [expr {[$pin is_top_level_port] ? "-" : [get_full_name [get_cells -of_objects $pin]]}]
            lappend ends $cell [get_full_name $pin]
        }
        put_record hold {*}$ends [get_property $path slack]
    }
    puts "clock_report: [llength $paths] hold paths of $::env(CLOCK_HOLD_CLOCK) read"
}

# Read the tree's own arrivals, without derates
unset_timing_derate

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

# Place a pin by the middle of its shapes, in microns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc pin_place {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
                [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}

# Write a clock net with its driver and loads where they lie
proc put_net {clock kind region inst output} {
    set net [$output getNet]
    if {$net eq "NULL"} return
    put_record net $clock $kind $region [$net getName] [$inst getName] {*}[pin_place $output] [$inst isPlaced]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        put_record load [$net getName] [$load getName] [[$iterm getMTerm] getName] {*}[pin_place $iterm] [$load isPlaced]
    }
}

# Write the macros, which only Metal5 crosses
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / double($dbu)}]}]
    put_record macro [$inst getName] {*}$corners [$inst isPlaced]
}

# Write the spares that drive the design
# Their flip-flops are design registers, the others stay out of the figures.
dict for {name _} [used_spares $block] {
    put_record used $name
}

# Walk each clock and write its gates, sinks, taps and tree nets
set count 0
foreach clock [get_clocks *] {
    set clock [get_full_name $clock]
    lassign [walk_clock $clock] sinks gates stages
    foreach gate $gates {
        lassign $gate name parent level inverted region
        set arrival [clock_arrival $name/CLK $inverted max]
        put_record gate $clock [gate_name $name] [gate_name $parent] $level $arrival $region
        if {$region ne ""} {
            set inst [$block findInst $name]
            put_net $clock tree $region $inst [$inst findITerm GCLK]
        }
    }
    foreach sink $sinks {
        lassign $sink branch role pin level inverted region depth
        set branch [gate_name $branch]
        set arrival [clock_arrival $pin $inverted max]
        set cell [get_full_name [get_cells -of_objects [get_pins $pin]]]
        set port_side [expr {$role eq "register" && [dict exists $port_registers $cell]}]
        set slew [get_property [get_pins $pin] slew_max]
        put_record sink $clock $branch $role [get_full_name [get_pins $pin]] $level $arrival $port_side $slew $region $depth $cell
        incr count
    }
    set taps 0
    set trunk 0
    foreach stage $stages {
        lassign $stage branch role input output level region inverted
        set name [string range $input 0 [expr {[string last / $input] - 1}]]
        set inst [$block findInst $name]
        set kind [expr {[tap_region $name] ne "" ? "tap" : [regexp {^clktrunk_} $name] ? "trunk" : "tree"}]
        put_record buffer $clock $kind $region [get_full_name [get_cells $name]]
        if {$output eq ""} continue
        switch $kind {
            tap {
                put_record tap $clock $region [get_full_name [get_cells $name]] [clock_arrival $output $inverted max]
                put_net $clock tap $region $inst [output_term $inst]
                incr taps
            }
            trunk {
                put_net $clock trunk $region $inst [output_term $inst]
                incr trunk
            }
            tree {
                if {$region ne ""} {
                    put_net $clock tree $region $inst [output_term $inst]
                }
            }
        }
    }
    puts "clock_report: $clock has [llength $sinks] sinks under [llength $gates] gates"
    puts "clock_report: $clock has $taps region taps and $trunk trunk buffers among [llength $stages] buffers and inverters"
}
puts $records "end\t$count\t$record_count"
close $records

# Flat port timing of one corner

source $::env(SETTINGS)
set corner_libs [dict create \
    slow_1p08V_125C $slow_lib_files \
    typ_1p20V_25C $typ_lib_files \
    fast_1p32V_m40C $fast_lib_files]

# Read the layout and the corner's libraries
foreach lef $lef_files {
    read_lef $lef
}
foreach lib [dict get $corner_libs $::env(CORNER)] {
    read_liberty $lib
}
read_def $::env(DEF)

# Read the constraints without the port drivers, as the model was written
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
puts "flat: timing [llength [get_cells *]] cells"

# Input setup and hold against the clock at its port
# Each path gives the data delay from the port, the check's own margin and
# the capture clock's latency. The port's arrival, which holds the input
# delay and its reference register, is taken off the data delay.
proc input_figures {port} {
    set name [get_full_name $port]
    foreach rf {rise fall} {
        foreach side {max min} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            set worst {}
            set skipped 0
            foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
                if {![$end is_check] && ![$end is_gated_clock]} {
                    incr skipped
                    continue
                }
                set clock [get_name [$end target_clk]]
                set start [[[$end path] start_path] arrival]
                set data [expr {([$end data_arrival_time] - $start) * 1e9}]
                set margin [expr {[$end margin] * 1e9}]
                set latency [expr {[$end target_clk_delay] * 1e9}]
                set value [expr {$check eq "setup" ? $data + $margin - $latency : $latency + $margin - $data}]
                if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
                    dict set worst $clock $value
                }
            }
            dict for {clock value} $worst {
                puts [format "flat-figure %s %s %s %s %.6f" $name $check $rf $clock $value]
            }
            if {$skipped} {
                puts "flat-skipped $name $check $rf $skipped"
            }
        }
    }
}

# Output delay from the clock at its port, at the constraints' load
proc output_figures {port} {
    set name [get_full_name $port]
    puts [format "flat-load %s %.6f" $name [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]
    foreach rf {rise fall} {
        foreach side {max min} {
            set worst {}
            foreach end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
                set clock [get_name [$end target_clk]]
                set value [expr {[$end data_arrival_time] * 1e9}]
                if {![dict exists $worst $clock] || ($side eq "max" ? $value > [dict get $worst $clock] : $value < [dict get $worst $clock])} {
                    dict set worst $clock $value
                }
            }
            dict for {clock value} $worst {
                puts [format "flat-figure %s delay_%s %s %s %.6f" $name $side $rf $clock $value]
            }
        }
    }
}

# Report every port of the groups
foreach pattern $::env(PORTS) {
    foreach port [get_ports $pattern] {
        puts "flat-port [get_full_name $port] [get_property $port direction]"
        if {[get_property $port direction] eq "input"} {
            input_figures $port
        } else {
            output_figures $port
        }
    }
}
puts "flat: done"

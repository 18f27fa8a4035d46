# Endpoints of the hold buffers

source [file join [file dirname [info script]] clock_tree.tcl]
read_corner $::env(HOLD_LAYOUT) $::env(HOLD_CORNER) $::env(HOLD_SDC) $::env(HOLD_SPEF)
set records [open $::env(HOLD_RECORDS) w]
set block [ord::get_db_block]
set count 0

# List the cells
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_fill_|_decap_} $master]} continue
    puts $records [join [list cell [get_full_name [get_cells [$inst getName]]] $master] \t]
    incr count
}

# Tell the branch of every clock pin
foreach clock [get_clocks *] {
    set clock [get_full_name $clock]
    lassign [walk_clock $clock] sinks gates
    foreach sink $sinks {
        lassign $sink branch role pin level inverted
        set early [clock_arrival $pin $inverted min]
        set late [clock_arrival $pin $inverted max]
        puts $records [join [list clock $clock [gate_name $branch] $role [get_full_name [get_pins $pin]] $early $late] \t]
        incr count
    }
}

# Follow each hold buffer to the endpoints that it delays, and time its worst hold path
suppress_message STA 1010
set pattern $::env(HOLD_PATTERN)
set reached_count 0
foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set name [get_full_name [get_cells [$inst getName]]]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set reached {}
    if {$output ne ""} {
        set reached [get_fanout -from $output -endpoints_only -flat]
    }
    if {[llength $reached] == 0} {
        puts $records [join [list buffer $name -] \t]
        incr count
        continue
    }
    foreach endpoint $reached {
        puts $records [join [list buffer $name [get_full_name $endpoint]] \t]
        incr count
    }
    incr reached_count [llength $reached]

    # Keep the path with the least slack over all path groups
    set worst ""
    foreach path_end [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    if {$worst ne ""} {
        set start [[[$worst path] start_path] pin]
        puts $records [join [list through $name [get_full_name [$worst pin]] [get_full_name $start] \
            [format %.4f [expr {[$worst slack] * 1e9}]] [format %.4f [expr {[$worst target_clk_delay] * 1e9}]]] \t]
        incr count
    }
}
puts "hold_buffers: $reached_count endpoints behind the hold buffers"
puts $records "end\t$count"
close $records

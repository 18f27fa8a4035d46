# Hold buffers that the routed layout no longer needs

# Take out each hold buffer whose path keeps enough hold slack without it
# A buffer's spare is the worst hold slack through it less its own delay,
# the lesser of the two corners; a buffer goes only where the spare passes
# the given limit, read again after each removal, so that a chain of
# buffers loses no more than its slack allows.
# The net that a removal joins has no extracted wires until the round routes
# it, so its data arrive early and the reading errs on hold's safe side; the
# round's hold repair mends what the routes then show.
proc trim_hold_buffers {spare_limit} {
    global block
    set ranked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^hold[0-9]+$} $name]} continue
        set spare [hold_buffer_spare $name]
        if {$spare ne "" && $spare > $spare_limit} {
            lappend ranked [list $spare $name]
        }
    }
    set removed 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        set name [lindex $entry 1]
        set spare [hold_buffer_spare $name]
        if {$spare eq "" || $spare <= $spare_limit} continue
        # remove_buffers strips every buffer when it is given no instance
        if {[llength [get_cells -quiet $name]] != 1} {
            error "hold trim: no single cell $name"
        }
        set count [llength [$block getInsts]]
        remove_buffers $name
        if {[llength [$block getInsts]] != $count - 1} {
            error "hold trim: removing $name took [expr {$count - [llength [$block getInsts]]}] cells"
        }
        incr removed
    }
    puts "hold trim: $removed of [llength $ranked] hold buffers with more than $spare_limit ns to spare taken out"
}

# The hold slack that a hold buffer's path keeps without it, or "" if unknown
# The worst hold path through the buffer is found at each corner, and the
# buffer's own delay is taken from the latest arrivals at the slow corner and
# the earliest at the fast one.
proc hold_buffer_spare {name} {
    set input [get_pins -quiet $name/A]
    set output [get_pins -quiet $name/X]
    if {$input eq "" || $output eq ""} {
        return ""
    }
    set spare ""
    foreach corner {slow fast} kind {max min} {
        set paths [find_timing_paths -path_delay min -through $output -corner $corner]
        if {![llength $paths]} {
            return ""
        }
        set slack [get_property [lindex $paths 0] slack]
        set delay 0
        foreach edge {rise fall} {
            set in [get_property $input arrival_${kind}_$edge]
            set out [get_property $output arrival_${kind}_$edge]
            if {$in eq "" || $out eq "" || abs($in) > 1e6 || abs($out) > 1e6} {
                return ""
            }
            set delay [expr {max($delay, $out - $in)}]
        }
        set left [expr {$slack - $delay}]
        if {$spare eq "" || $left < $spare} {
            set spare $left
        }
    }
    return $spare
}

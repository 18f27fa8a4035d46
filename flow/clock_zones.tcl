# Clock zones

# Split the core where no band divides it
# The macros stand in six bands, south to north F, E, D, C, B and A. The
# spine west of them and each channel between them form a zone, and the
# corridor through bands B to E joins the channel zones at its middle. A
# zone's cells reach one another without passing a band. Sourced after the
# database is read; lengths are in database units.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set macro_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Group the macros into bands by their south edges
set ::zone_bands {}
foreach box [lsort -integer -index 1 $macro_rows] {
    lassign $box x0 y0 x1 y1
    if {[llength $::zone_bands] && $y0 - [lindex $::zone_bands end 0] < 30 * $dbu} {
        lassign [lindex $::zone_bands end] by0 by1 boxes
        lset ::zone_bands end [list $by0 [expr {max($by1, $y1)}] [concat $boxes [list $box]]]
    } else {
        lappend ::zone_bands [list $y0 $y1 [list $box]]
    }
}
if {[llength $::zone_bands] != 6} {
    error "clock zones: found [llength $::zone_bands] bands of macros, not 6"
}

# Place the zones' edges and the channels' middle lines
set ::spine_east [tcl::mathfunc::min {*}[lmap box $macro_rows {lindex $box 0}]]
set ::zone_low [expr {([lindex $::zone_bands 1 1] + [lindex $::zone_bands 2 0]) / 2}]
set ::zone_high [expr {([lindex $::zone_bands 3 1] + [lindex $::zone_bands 4 0]) / 2}]
set ::channel_middle [dict create \
    c3 [expr {([lindex $::zone_bands 0 1] + [lindex $::zone_bands 1 0]) / 2}] \
    c2 [expr {([lindex $::zone_bands 2 1] + [lindex $::zone_bands 3 0]) / 2}] \
    c1 [expr {([lindex $::zone_bands 4 1] + [lindex $::zone_bands 5 0]) / 2}]]
set ::spine_middle [expr {([$core xMin] + $::spine_east) / 2}]

# List the free spans of a band between its macros
proc band_openings {index} {
    set boxes [lsort -integer -index 0 [lindex $::zone_bands $index 2]]
    set openings {}
    set reach [lindex $boxes 0 2]
    foreach box [lrange $boxes 1 end] {
        lassign $box x0 y0 x1 y1
        if {$x0 > $reach} {
            lappend openings [list $reach $x0]
        }
        set reach [expr {max($reach, $x1)}]
    }
    return $openings
}

# Find the corridor: the widest opening that bands B and E share
set ::corridor_middle ""
set widest 0
foreach opening [band_openings 1] {
    lassign $opening a b
    foreach other [band_openings 4] {
        lassign $other c d
        set width [expr {min($b, $d) - max($a, $c)}]
        if {$width > $widest} {
            set widest $width
            set ::corridor_middle [expr {(max($a, $c) + min($b, $d)) / 2}]
        }
    }
}
if {$::corridor_middle eq ""} {
    error "clock zones: bands B and E share no opening"
}

# Tell the zone of a point
proc clock_zone {x y} {
    if {$x < $::spine_east} {
        return s
    } elseif {$y < $::zone_low} {
        return c3
    } elseif {$y < $::zone_high} {
        return c2
    }
    return c1
}

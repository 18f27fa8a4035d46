# Bands of macros
# The bands run east to west, and only Metal5 crosses a macro, so a net whose
# ends lie on opposite sides of a band is routed round it through the spine
# or the corridor. Sourced after the database is read.

set ::macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Tell whether every vertical way between two points meets a macro
proc crosses_band {x0 y0 x1 y1} {
    global macro_boxes
    set low [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    set left [expr {min($x0, $x1)}]
    set right [expr {max($x0, $x1)}]
    set spans {}
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by1 <= $low || $by0 >= $high || $bx1 <= $left || $bx0 >= $right + 1} continue
        lappend spans [list $bx0 $bx1]
    }
    if {$spans eq {}} {
        return 0
    }
    set reach $left
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span bx0 bx1
        if {$bx0 > $reach} {
            return 0
        }
        set reach [expr {max($reach, $bx1)}]
    }
    return [expr {$reach >= $right}]
}

# Find where a route between two points passes the bands
# Returns the x of the free vertical way (the spine or the corridor) nearest
# to the two points, kept 10 um inside it, or "" where none runs through.
proc band_gap {x0 y0 x1 y1} {
    global macro_boxes
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set margin [expr {10 * $dbu}]
    set low [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    set spans {}
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by1 <= $low || $by0 >= $high} continue
        lappend spans [list $bx0 $bx1]
    }
    set free {}
    set reach [$core xMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span bx0 bx1
        if {$bx0 > $reach} {
            lappend free [list $reach $bx0]
        }
        set reach [expr {max($reach, $bx1)}]
    }
    if {$reach < [$core xMax]} {
        lappend free [list $reach [$core xMax]]
    }
    set want [expr {($x0 + $x1) / 2}]
    set best ""
    set best_cost 0
    foreach way $free {
        lassign $way a b
        if {$b - $a <= 2 * $margin} continue
        set x [expr {min(max($want, $a + $margin), $b - $margin)}]
        set cost [expr {abs($x - $x0) + abs($x - $x1)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $x
            set best_cost $cost
        }
    }
    return $best
}

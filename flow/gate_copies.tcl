# Clock gate copies

source [file join [file dirname [info script]] clock_zones.tcl]

# Copy each gate whose registers lie in more than one channel
# A gate's subtree that spans two channels has a band between its parts,
# and the router takes such a net round the band. The registers of a gate
# are grouped by channel. Those in the spine stay together where they
# outnumber every channel's group, as a hit FIFO entry's do along the
# spine's height; otherwise each joins the group of the channel at its
# height, or a group of its own where the gate has none there. The largest group keeps the gate, and each other group gets a
# copy with the same clock, enable and test enable. The copies are made
# before the stitch, so that each copy's registers shift as a group of their
# own.
proc zone_level {y} {
    return [clock_zone $::spine_east $y]
}

set copies 0
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {lgcp} [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set by_zone [dict create]
    set spine {}
    set memory 0
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
            set memory 1
            break
        }
        lassign [$load getLocation] x y
        set zone [clock_zone $x $y]
        if {$zone eq "s"} {
            lappend spine [list $iterm $y]
        } else {
            dict lappend by_zone $zone $iterm
        }
    }
    if {$memory || [dict size $by_zone] + [llength $spine] == 0} continue
    set largest [tcl::mathfunc::max 0 {*}[lmap {zone iterms} $by_zone {llength $iterms}]]
    set kept {}
    foreach entry $spine {
        lassign $entry iterm y
        set level [zone_level $y]
        if {[llength $spine] > $largest} {
            lappend kept $entry
        } else {
            dict lappend by_zone [expr {[dict exists $by_zone $level] ? $level : "s"}] $iterm
        }
    }

    # Split a spine group along the spine's height
    # A hit FIFO entry's registers follow the hit pins along the west edge,
    # over 1,200 um in release 1.4's placement against about 1,000 in
    # release 1.2's, and its subtree then set the latest region's arrival.
    # Parts of about spine_copy_span each keep their subtrees short.
    if {$kept ne {}} {
        set kept [lsort -integer -index 1 $kept]
        set span [expr {[lindex $kept end 1] - [lindex $kept 0 1]}]
        set parts [expr {max(1, round($span / ($spine_copy_span * $dbu)))}]
        set size [expr {double([llength $kept]) / $parts}]
        for {set part 0} {$part < $parts} {incr part} {
            set zone [expr {$parts == 1 ? "s" : "s[expr {$part + 1}]"}]
            foreach entry [lrange $kept [expr {round($part * $size)}] [expr {round(($part + 1) * $size) - 1}]] {
                dict lappend by_zone $zone [lindex $entry 0]
            }
        }
    }
    if {[dict size $by_zone] < 2} continue
    set groups [lsort -decreasing -command [list apply {{by_zone a b} {
        expr {[llength [dict get $by_zone $a]] - [llength [dict get $by_zone $b]]}}} $by_zone] [dict keys $by_zone]]
    foreach zone [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$zone"]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_$zone"]
        [$copy findITerm GCLK] connect $net
        foreach iterm [dict get $by_zone $zone] {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[$gate getLocation]
        $copy setPlacementStatus PLACED
        incr copies
        puts [format "place: %s copied for %d registers in %s" [$gate getName] [llength [dict get $by_zone $zone]] $zone]
    }
}
puts "place: $copies gate copies"

# Move each gate among its registers
# The placer puts a gate near its enable, which may lie across a band from
# the registers. In the channel with most of them, the gate goes to their
# centre, so that its output net stays inside the zone. A memory's gate
# goes just outside the memory's clock pin, on the side that the pins face:
# placed 98 um away from it, one drove the pin at 151 to 161 ps, over the
# clock network's 150 ps.
set gap [expr {round($read_register_gap * $dbu)}]
foreach gate [$block getInsts] {
    if {![regexp {lgcp} [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set points [dict create]
    set memory 0
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
            set memory 1
            set pin [$iterm getBBox]
            set box [$load getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax] ? [$box yMin] - $gap : [$box yMax] + $gap}]
            $gate setLocation $x $y
            break
        }
        lassign [$load getLocation] x y
        dict lappend points [clock_zone $x $y] [list $x $y]
    }
    if {$memory || [dict size $points] == 0} continue
    set main ""
    dict for {zone list} $points {
        if {$main eq "" || [llength $list] > [llength [dict get $points $main]]} {
            set main $zone
        }
    }
    set list [dict get $points $main]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $list {lindex $point 0}]] / double([llength $list]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $list {lindex $point 1}]] / double([llength $list]))}]
    $gate setLocation $x $y
}

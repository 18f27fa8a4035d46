# Clock net slews

# Mend each clock net whose edges pass the slew aim
# Repairs leave clock nets alone. A net that the routes take round a band,
# past the aim, gets the next size of its buffer. A clock gate cannot be
# sized, so the buffers that it drives take the next smaller size, which
# halves the gate's load, and are not made larger again. Where neither helps
# and the net passes the split limit, it is split, which puts a buffer's
# delay on the loads that move, so only a miss is split:
# - the loads that the net reaches across a band (specification, section
#   Clock tree) move, those on one side together, to a new buffer in the
#   free way that the route takes round the band (the spine or the corridor),
#   level with their middle, so that the detour is cut in two and neither
#   part crosses a band; a net whose driver or crossing load came from such
#   a split is left, so that each band crossing is split once at most (the
#   halfway point of a crossing lies in the band and would be legalized
#   beside one end, adding a stage in every round without shortening it);
# - otherwise the farther half of the loads (or the one load) moves to a new
#   buffer halfway to them, which halves the wire that each drives; where a
#   part would cross a band from the halfway point, the buffer moves sideways
#   into the free way between the ends.
source [file join [file dirname [info script]] bands.tcl]
set clock_splits 0
proc driver_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [[[$driver getInst] getMaster] getName]
}

# Move some loads of a clock net to a new buffer placed at x, y
proc split_clock_net {net entries x y} {
    global block clock_splits
    while {[$block findInst clkslew_$clock_splits] ne "NULL"} {
        incr clock_splits
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkslew_$clock_splits]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clknet_slew_$clock_splits]
    $branch setSigType CLOCK
    incr clock_splits
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach entry $entries {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $branch
    }
}

# The middle of some loads
proc loads_middle {entries} {
    set sx 0
    set sy 0
    foreach entry $entries {
        set sx [expr {$sx + [lindex $entry 2]}]
        set sy [expr {$sy + [lindex $entry 3]}]
    }
    return [list [expr {$sx / [llength $entries]}] [expr {$sy / [llength $entries]}]]
}

proc repair_clock_slews {aim split_limit} {
    global block clock_splits
    set db [ord::get_db]
    set larger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set smaller {sg13g2_buf_16 sg13g2_buf_8}
    set upsized 0
    set downsized 0
    set split 0
    set left_across 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match spare_* [[$driver getInst] getName]]} continue
        set worst 0
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            lappend loads $iterm
        }
        if {$worst <= $aim || [llength $loads] == 0} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input [$inst findITerm A]
        set under_gate [expr {$input ne "NULL" && [$input getNet] ne "NULL" && [regexp {lgcp} [driver_of [$input getNet]]]}]
        if {[dict exists $larger $master] && !$under_gate} {
            $inst swapMaster [$db findMaster [dict get $larger $master]]
            incr upsized
            continue
        }
        if {[regexp {lgcp} $master]} {
            set eased 0
            foreach iterm $loads {
                set load [$iterm getInst]
                if {[dict exists $smaller [[$load getMaster] getName]]} {
                    $load swapMaster [$db findMaster [dict get $smaller [[$load getMaster] getName]]]
                    incr eased
                }
            }
            if {$eased} {
                incr downsized $eased
                continue
            }
        }
        if {$worst <= $split_limit} continue

        # Group the loads that the net reaches across a band by their side
        lassign [$inst getLocation] dx dy
        set across [dict create]
        set near {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] lx ly
            if {[crosses_band $dx $dy $lx $ly]} {
                dict lappend across [expr {$ly > $dy ? "north" : "south"}] [list 0 $iterm $lx $ly]
            } else {
                lappend near [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $iterm $lx $ly]
            }
        }
        if {[dict size $across]} {
            dict for {side group} $across {
                lassign [loads_middle $group] mx my
                set gap [band_gap $dx $dy $mx $my]
                set earlier [regexp {^clkslew_} [$inst getName]]
                foreach entry $group {
                    if {[regexp {^clkslew_} [[[lindex $entry 1] getInst] getName]]} {
                        set earlier 1
                    }
                }
                if {$earlier || $gap eq ""} {
                    incr left_across [llength $group]
                    puts [format "clock: net %s reaches %.3f ns with %d loads across a band to the %s, left (%s)" [$net getName] $worst [llength $group] $side [expr {$earlier ? "split before" : "no free way"}]]
                    continue
                }
                split_clock_net $net $group $gap $my
                incr split
                puts [format "clock: net %s reaches %.3f ns, %d of its loads across a band to the %s move to a new buffer in the free way at x %.1f um" [$net getName] $worst [llength $group] $side [expr {double($gap) / [$block getDbUnitsPerMicron]}]]
            }
            continue
        }

        # Move the farther half of the loads, or the one load, halfway to them
        set ranked [lsort -integer -index 0 $near]
        set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
        # A halfway point from which a part would cross a band moves sideways
        # into the free way between the ends, level with it.
        lassign [loads_middle $far] mx my
        set hx [expr {($dx + $mx) / 2}]
        set hy [expr {($dy + $my) / 2}]
        set crossing [crosses_band $dx $dy $hx $hy]
        foreach entry $far {
            if {[crosses_band $hx $hy [lindex $entry 2] [lindex $entry 3]]} {
                set crossing 1
            }
        }
        if {$crossing} {
            set gap [band_gap $dx $dy $mx $my]
            if {$gap ne ""} {
                set hx $gap
            }
        }
        split_clock_net $net $far $hx $hy
        incr split
        puts [format "clock: net %s reaches %.3f ns, %d of its loads move to a new buffer" [$net getName] $worst [llength $far]]
    }
    puts "clock: $upsized drivers upsized, $downsized gate loads made smaller, $split nets split for slew and $left_across loads across a band left"
    return [expr {$upsized + $downsized + $split}]
}

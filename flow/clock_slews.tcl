# Clock net slews

# Mend each clock net whose edges pass the slew aim
# Repairs leave clock nets alone. A net that the routes take round a band,
# past the aim, gets the next size of its buffer. A clock gate cannot be
# sized, so the buffers that it drives take the next smaller size, which
# halves the gate's load, and are not made larger again. Where neither helps and the net passes the split
# limit, its farther half of loads (or its one load) moves to a new buffer
# halfway to them, which halves the wire that each drives but puts a
# buffer's delay on that half, so only a miss is split.
set clock_splits 0
proc driver_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [[[$driver getInst] getMaster] getName]
}

proc repair_clock_slews {aim split_limit} {
    global block clock_splits
    set db [ord::get_db]
    set larger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set smaller {sg13g2_buf_16 sg13g2_buf_8}
    set upsized 0
    set downsized 0
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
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

        # Move the farther half of the loads, or the one load, to a buffer of their own
        lassign [$inst getLocation] dx dy
        set ranked {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] lx ly
            lappend ranked [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $iterm $lx $ly]
        }
        set ranked [lsort -integer -index 0 $ranked]
        set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
        set sx 0
        set sy 0
        foreach entry $far {
            set sx [expr {$sx + [lindex $entry 2]}]
            set sy [expr {$sy + [lindex $entry 3]}]
        }
        while {[$block findInst clkslew_$clock_splits] ne "NULL"} {
            incr clock_splits
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkslew_$clock_splits]
        $buffer setLocation [expr {($dx + $sx / [llength $far]) / 2}] [expr {($dy + $sy / [llength $far]) / 2}]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block clknet_slew_$clock_splits]
        $branch setSigType CLOCK
        incr clock_splits
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach entry $far {
            set iterm [lindex $entry 1]
            $iterm disconnect
            $iterm connect $branch
        }
        incr split
        puts [format "clock: net %s reaches %.3f ns, %d of its loads move to a new buffer" [$net getName] $worst [llength $far]]
    }
    puts "clock: $upsized drivers upsized, $downsized gate loads made smaller and $split nets split for slew"
}

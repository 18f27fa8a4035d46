# Spare cells in use

# Find the spares that drive the design
# A spare is used where an output reaches a port, a cell that is no spare
# or a used spare. The rest drive nothing, or unused spares only, as every
# spare of release 1.4 does. The used spares' names come back as dict keys.
proc used_spares {block} {
    set loads [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set reached {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] > 0} {
                lappend reached ""
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend reached [[$load getInst] getName]
                }
            }
        }
        dict set loads $name $reached
    }

    set used [dict create]
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name reached} $loads {
            if {[dict exists $used $name]} continue
            foreach load $reached {
                if {$load eq "" || ![dict exists $loads $load] || [dict exists $used $load]} {
                    dict set used $name 1
                    set changed 1
                    break
                }
            }
        }
    }
    return $used
}

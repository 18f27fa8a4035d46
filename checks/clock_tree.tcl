# Clock tree sessions

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the layout, one corner's libraries, the constraints and the parasitics
proc read_corner {layout corner sdc spef} {
    global lef_files slow_lib_files typ_lib_files fast_lib_files
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        foreach lef $lef_files {
            read_lef $lef
        }
        read_def $layout
    }
    foreach lib [set ${corner}_lib_files] {
        read_liberty $lib
    }

    # The port budgets count from the mean arrival of the built tree.
    set ::clock_tree_built 1
    read_sdc $sdc
    if {$spef ne ""} {
        read_spef $spef
    }
    set_propagated_clock [all_clocks]

    # Time the design once before pin properties are read, which crash on an unbuilt graph
    sta::worst_slack -min
}

# Tell how a cell passes a clock: buffer, inverter, gate, register, memory or other
proc clock_role {master pin} {
    set name [$master getName]
    if {[$master isBlock]} {
        return memory
    }
    if {[regexp {lgcp} $name]} {
        return [expr {$pin eq "CLK" ? "gate" : "other"}]
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        switch [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
        }
    }
    if {$inputs == 1 && $outputs == 1} {
        return [expr {[regexp {_inv_|_clkinv_} $name] ? "inverter" : "buffer"}]
    }
    if {$pin eq "CLK"} {
        return register
    }
    return other
}

# Output terminal and net of a one-output cell
proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_net {inst} {
    set iterm [output_term $inst]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# Region of a tap instance, or "" for any other cell
# Memory taps each feed one SRAM port's gate, and count as one region.
proc tap_region {name} {
    if {![regexp {^clktap_(.+)$} $name -> region]} {
        return ""
    }
    if {[regexp {^mem_\d+$} $region]} {
        return mem
    }
    return $region
}

# Walk a clock from its port through buffers and gates
# Each sink comes back as {branch role pin level inverted region depth}, each
# gate as {gate parent level inverted region} and each buffer or inverter of
# the tree as {branch role input output level region inverted}, with the edge
# at its output. The branch is the gate instance that drives the sink, or
# "free" for sinks that no gate reaches. The region is that of the nearest tap
# above, or "" below no tap; a tap's own entry carries its region, since its
# output net belongs to it. The depth counts the cells between the tap and the
# sink.
proc walk_clock {clock} {
    set block [ord::get_db_block]
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no port or net for clock $clock"
    }
    set sinks {}
    set gates {}
    set stages {}
    set queue [list [list [$port getNet] free 0 0 "" 0]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net branch level inverted region tap_level
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set depth [expr {$region eq "" ? "" : $level - $tap_level}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set role [clock_role [$inst getMaster] [[$iterm getMTerm] getName]]
            switch $role {
                buffer - inverter {
                    set output [output_term $inst]
                    set output_pin [expr {$output eq "NULL" ? "" : "[$inst getName]/[[$output getMTerm] getName]"}]
                    set next_region $region
                    set next_tap_level $tap_level
                    set tap [tap_region [$inst getName]]
                    if {$tap ne ""} {
                        set next_region $tap
                        set next_tap_level [expr {$level + 1}]
                    }
                    set next_inverted [expr {$inverted ^ ($role eq "inverter")}]
                    lappend stages [list $branch $role $pin $output_pin $level $next_region $next_inverted]
                    set next [output_net $inst]
                    if {$next ne "NULL"} {
                        lappend queue [list $next $branch [expr {$level + 1}] $next_inverted $next_region $next_tap_level]
                    }
                }
                gate {
                    lappend gates [list [$inst getName] $branch $level $inverted $region]
                    lappend sinks [list $branch gate $pin $level $inverted $region $depth]
                    set next [[$inst findITerm GCLK] getNet]
                    if {$next ne "NULL"} {
                        lappend queue [list $next [$inst getName] [expr {$level + 1}] $inverted $region $tap_level]
                    }
                }
                default {
                    lappend sinks [list $branch $role $pin $level $inverted $region $depth]
                }
            }
        }
    }
    return [list $sinks $gates $stages]
}

# Clock arrival at a pin in ns, on the edge that reaches it as a rise at the port
proc clock_arrival {pin inverted which} {
    set edge [expr {$inverted ? "fall" : "rise"}]
    set value [get_property [get_pins $pin] arrival_${which}_$edge]
    if {![string is double -strict $value]} {
        error "no clock arrival at $pin"
    }
    return [format %.4f $value]
}

# Name a gate as the timer does
proc gate_name {inst} {
    if {$inst eq "free"} {
        return free
    }
    return [get_full_name [get_cells $inst]]
}

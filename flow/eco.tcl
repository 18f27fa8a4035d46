# Routed ECO

source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(OUT_DIR)

# Read the routes and both corners
define_corners slow fast
foreach lib $slow_lib_files {
    read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
    read_liberty -corner fast $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# List the pins of a net
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Tell a cell's master, place and orientation
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Extract the routes and time each corner at its own capacitance
# OpenRCX extracts a written DEF in OpenROAD, as at sign-off. The router's
# own extraction takes the cut resistance that setRC.tcl leaves in the
# database (2 ohms against the LEF's 20) and puts about 0.2 fF more on each
# net, and its slacks missed sign-off's by up to 0.2 ns.
set flow_dir [file dirname [info script]]
proc time_routes {name} {
    global out_dir corner_cap_scale flow_dir
    write_def $out_dir/$name.routes.def
    set ::env(EXTRACT_DEF) $out_dir/$name.routes.def
    set ::env(EXTRACT_SPEF) $out_dir/$name.spef
    exec openroad -exit -no_splash -threads 4 $flow_dir/extract.tcl > $out_dir/$name.rcx.log 2>@1
    dict for {corner scale} $corner_cap_scale {
        exec sed "1,20s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $out_dir/$name.spef > $out_dir/$name.$corner.spef
        read_spef -corner $corner $out_dir/$name.$corner.spef
    }
    file delete $out_dir/$name.spef
    time_corners $name
    file delete $out_dir/$name.routes.def

    # Count the port budgets from each corner's own reference registers
    read_sdc $::env(SDC)
}

# Time each corner alone
# Sign-off reads one corner a session, so the stage's result is read the
# same way, and it gives the reference registers of the port budgets.
proc time_corners {name} {
    global out_dir corner_cap_scale flow_dir
    set rows {}
    set endpoints {}
    set ::port_references {}
    dict for {corner scale} $corner_cap_scale {
        set ::env(TIMING_CORNER) $corner
        set ::env(TIMING_DEF) $out_dir/$name.routes.def
        set ::env(TIMING_SPEF) $out_dir/$name.$corner.spef
        set ::env(TIMING_TABLE) $out_dir/$name.$corner.endpoints.tsv
        set ::env(TIMING_REFERENCES) $out_dir/$name.$corner.references
        exec openroad -exit -no_splash -threads 4 $flow_dir/corner_timing.tcl > $out_dir/$name.$corner.timing.log 2>@1
        set log [read [open $out_dir/$name.$corner.timing.log]]
        set check [expr {$corner eq "slow" ? "max" : "min"}]
        if {![regexp -line "^worst slack $check (\\S+)" $log -> slack]} {
            error "eco: no worst slack in $out_dir/$name.$corner.timing.log"
        }
        dict set rows $corner $slack

        # Keep setup from the slow corner and hold from the fast one
        set table [open $out_dir/$name.$corner.endpoints.tsv]
        gets $table
        while {[gets $table line] >= 0} {
            lassign [split $line \t] row_corner row_check
            if {($corner eq "slow") == ($row_check eq "setup")} {
                lappend endpoints $line
            }
        }
        close $table
        set references [open $out_dir/$name.$corner.references]
        while {[gets $references line] >= 0} {
            lassign $line clock pin
            set side [expr {$corner eq "slow" ? "late" : "early"}]
            dict set ::port_references ${clock}_${side}_edge $pin
        }
        close $references
    }
    set table [open $out_dir/endpoint_slacks.tsv w]
    puts $table "corner\tcheck\tendpoint\tslack_ns"
    puts $table [join $endpoints \n]
    close $table
    set ::corner_slacks $rows
    puts "eco: slow corner alone, worst setup slack [dict get $rows slow] ns"
    puts "eco: fast corner alone, worst hold slack [dict get $rows fast] ns"
}

# Mend clock nets on the extracted routes
# Only a net over the constraints' limit is changed here, since the ECO's
# extraction reads as sign-off's does.
source [file join [file dirname [info script]] clock_slews.tcl]
source [file join [file dirname [info script]] hold_trim.tcl]

# Read the parasitics of the routes
# A folder of sign-off's SPEF files, one a corner, can stand in for the
# flow's own extraction in the first round. It must come from this same
# routed database.
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
    read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
    read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
} else {
    time_routes route
}

# Repair in rounds
# A buffer that a round adds is placed on estimated wires, and its routed
# load can pass the limit, so another round follows while anything is left,
# up to eco_rounds.
# Score a round: met timing first, then fewest misses, then the worse slack
proc round_score {setup hold misses} {
    return [list [expr {$setup >= $::setup_target && $hold >= 0 ? 1 : 0}] [expr {-$misses}] [expr {min($setup, $hold)}]]
}

proc better {score best} {
    foreach a $score b $best {
        if {$a > $b} {
            return 1
        }
        if {$a < $b} {
            return 0
        }
    }
    return 0
}

# Keep the files of a round
set kept_files {eco.odb eco.def eco.slow.spef eco.fast.spef endpoint_slacks.tsv timing.rpt hold.rpt}
proc keep_round {round} {
    global out_dir kept_files
    foreach name $kept_files {
        file copy -force $out_dir/$name $out_dir/round$round.$name
    }
    set ::kept_slacks($round) $::corner_slacks
}

set best_round 0
set best_score {}
# CI takes fewer rounds, to keep within its time.
if {[info exists ::env(ECO_ROUNDS)] && $::env(ECO_ROUNDS) ne ""} {
    set eco_rounds $::env(ECO_ROUNDS)
}
for {set round 1} {$round <= $eco_rounds + 1} {incr round} {
    set setup_slack [sta::worst_slack -max]
    set hold_slack [sta::worst_slack -min]
    set slew_misses [sta::max_slew_violation_count]
    set cap_misses [sta::max_capacitance_violation_count]
    set fanout_misses [sta::max_fanout_violation_count]
    puts [format "eco: round %d starts at setup %.3f ns, hold %.3f ns, %d slew, %d load and %d fanout misses" \
        $round $setup_slack $hold_slack $slew_misses $cap_misses $fanout_misses]

    # Keep the best round so far, and stop once two rounds lose ground
    # A round's repairs can lengthen other wires, so a later round is not
    # always better, though the one after it may be.
    if {$round > 1} {
        set score [round_score $setup_slack $hold_slack [expr {$slew_misses + $cap_misses + $fanout_misses}]]
        if {$best_round == 0 || [better $score $best_score]} {
            set best_round [expr {$round - 1}]
            set best_score $score
            keep_round $best_round
        } elseif {$best_round < $round - 2} {
            break
        }
        if {$setup_slack >= $setup_target && $hold_slack >= 0 && $slew_misses + $cap_misses + $fanout_misses == 0} {
            break
        }
    }
    if {$round == $eco_rounds + 1} {
        break
    }

    # Record each cell and the pins of each net
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [cell_state $inst]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins_before [$net getName] [net_pins $net]
        }
    }

    # Take out the fill and repair
    # Hold repair keeps the setup margin, because delay cells on a shared
    # input of a late path otherwise take back what setup repair gained.
    # A round whose clock mending changed the tree, and that starts with hold
    # met, leaves hold to the next round, but for the last: the changed clock
    # nets have no extracted wires until they are routed, so their branches
    # read early, and hold repair would pad paths that the next extraction
    # shows were met. Where the extraction shows hold missed, the round
    # repairs it, and what it pads too much the next round takes out: the
    # hold buffers that the extracted routes show to be needless go first,
    # before anything moves.
    remove_fillers
    global_route -start_incremental
    trim_hold_buffers $hold_trim_spare
    set clock_changes [repair_clock_slews $clock_slew_aim $clock_slew_split]
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin {*}$repair_tool_options
    repair_timing -setup -setup_margin $eco_setup_margin
    if {$clock_changes == 0 || $hold_slack < 0 || $round == $eco_rounds} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
    } else {
        puts "eco: round $round changed $clock_changes clock cells or nets and met hold, so hold waits for the next round"
    }
    detailed_placement
    check_placement

    # Destroy the wires of nets whose pins changed or moved
    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {$changed} break
            set inst_name [[$iterm getInst] getName]
            if {![dict exists $cells_before $inst_name] || [dict get $cells_before $inst_name] ne [cell_state [$iterm getInst]]} {
                set changed 1
            }
        }
        if {$changed} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    puts "eco: round $round routes $touched changed nets again"
    global_route -end_incremental

    # Repair antennas and fill the rows again
    repair_antennas $antenna_cell
    filler_placement $fill_cells
    check_placement

    # Route in detail
    # A round whose routes are not clean ends the repairs, and the best
    # clean round before it stands. Without one the stage fails.
    detailed_route -output_drc $out_dir/round.drc.rpt
    set unclean ""
    if {[file exists $out_dir/round.drc.rpt] && [file size $out_dir/round.drc.rpt] > 0} {
        set unclean "the router left violations in $out_dir/round.drc.rpt"
    } elseif {[check_antennas] > 0} {
        set unclean "antenna violations are left"
    }
    if {$unclean ne ""} {
        if {$best_round == 0} {
            error "eco: $unclean"
        }
        puts "eco: round $round ends unclean, $unclean"
        set last_round $round
        break
    }
    if {[file exists $out_dir/round.drc.rpt]} {
        file rename -force $out_dir/round.drc.rpt $out_dir/drc.rpt
    } else {
        close [open $out_dir/drc.rpt w]
    }
    global_connect

    # Save the routes before extraction, which drops the router's patches
    write_db $out_dir/eco.odb
    write_def $out_dir/eco.def
    time_routes eco
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out_dir/timing.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out_dir/hold.rpt
    set last_round $round
}

# Go back to the best round
# Its database, routes, parasitics, endpoint slacks and reports replace the
# last round's, and the session's own reports follow only when the last
# round is the one kept.
if {$best_round > 0} {
    foreach name $kept_files {
        file rename -force $out_dir/round$best_round.$name $out_dir/$name
    }
    file delete {*}[glob -nocomplain $out_dir/round*.*]
    set ::corner_slacks $::kept_slacks($best_round)
    puts "eco: the result is round $best_round of $last_round"
}

# Report both corners on extracted wires
if {$best_round == $last_round} {
    report_design_area
    report_clock_skew
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Give each corner's own reading as the stage's result
if {[info exists ::corner_slacks]} {
    puts "eco: the result is each corner read alone"
    puts "worst slack max [dict get $::corner_slacks slow]"
    puts "worst slack min [dict get $::corner_slacks fast]"
}

# Clock tree

source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(OUT_DIR)

# Read the placement and both corners
define_corners slow fast
foreach lib $slow_lib_files {
    read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
    read_liberty -corner fast $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$tree_tool_options
report_clock_skew

# Keep tree wires from crossing the bands
# A tree net whose driver and load lie on opposite sides of a band of macros
# is routed round the band through the spine or the corridor, up to ten times
# its estimated length, and the branch behind it arrives late. Each buffer
# load that such a net crosses a band to reach moves to a net of the same
# level and branch whose driver lies on its own side, where one has room
# within clock_move_reach, and long nets get buffers afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] bands.tcl]

# Group the tree's nets by level and branch
set tree_nets [dict create]
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set name [[$driver getInst] getName]
    if {![regexp {^clkbuf_([0-9]+)_[0-9]+_(?:0|_f)_(.+)$} $name -> level branch]} continue
    dict lappend tree_nets "$level $branch" $net
}

# Move the loads that cross
set moved 0
set stranded 0
dict for {key nets} $tree_nets {
    foreach net $nets {
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] dx dy
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] getName] ni $clock_buffers} continue
            lassign [$load getLocation] lx ly
            if {![crosses_band $dx $dy $lx $ly]} continue

            # Find the nearest net of the key on the load's side with room
            set best ""
            set best_distance 0
            foreach other $nets {
                if {$other eq $net || [llength [$other getITerms]] > $clock_cluster_size} continue
                lassign [[[$other getFirstOutput] getInst] getLocation] ox oy
                if {[crosses_band $ox $oy $lx $ly]} continue
                set distance [expr {abs($ox - $lx) + abs($oy - $ly)}]
                if {$distance > $clock_move_reach * $dbu} continue
                if {$best eq "" || $distance < $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                incr stranded
                continue
            }
            $iterm disconnect
            $iterm connect $best
            incr moved
            puts [format "cts: %s moves from %s to %s" [$load getName] [$net getName] [$best getName]]
        }
    }
}
puts "cts: $moved tree buffers moved to their own side of a band, $stranded left crossing"

# Remove tree buffers that drive nothing now
set removed 0
dict for {key nets} $tree_nets {
    foreach net $nets {
        if {[llength [$net getITerms]] > 1} continue
        set driver [[$net getFirstOutput] getInst]
        foreach pin [$driver getITerms] {
            $pin disconnect
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "cts: removed $removed tree buffers left without loads"

# Buffer the tree nets that the moves lengthened
estimate_parasitics -placement
repair_clock_nets

# Tap the memories' clocks ahead of their registers
# Each memory is clocked through a gate of its own, whose enable is the
# memory's registered enable. The gate's clock input moves to the tree
# buffer output nearby that arrives nearest to sram_clock_lead earlier and
# has room for another load, so the memory pin leads its registers by about
# that much.
# The read path gains the lead, and the memories' input hold needs no
# padding. A memory pin without a gate of its own moves itself.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

proc arrival_at {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc driver_master {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [[[$driver getInst] getMaster] getName]
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $sram_lane $sram_bank]} {
        lappend srams $inst
    }
}
# Tell the root of a tree net: the clock port, or a gate that it hangs below
proc tree_root {net} {
    global clock_buffers tree_roots
    set name [$net getName]
    if {[dict exists $tree_roots $name]} {
        return [dict get $tree_roots $name]
    }
    set master [driver_master $net]
    if {[regexp {lgcp} $master]} {
        set root gate
    } elseif {$master in $clock_buffers} {
        set root [tree_root [[[[$net getFirstOutput] getInst] findITerm A] getNet]]
    } elseif {[llength [$net getBTerms]]} {
        set root [[lindex [$net getBTerms] 0] getName]
    } else {
        set root other
    }
    dict set tree_roots $name $root
    return $root
}

# List the free clk tree's nets with their drivers' places and arrivals
# A net below another gate would gate the memory's clock with that gate's
# enable too, and the hclk tree is another clock, so only nets that reach
# the clk pin through buffers alone can be taps.
set tree_roots [dict create]
set tree_taps {}
foreach net [$block getNets] {
    if {[driver_master $net] ni $clock_buffers || [tree_root $net] ne "clk"} continue
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] ux uy
    set source [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    lappend tree_taps [list [$net getName] $ux $uy $source]
}

set feeds 0
foreach inst $srams {
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue

        # Find the memory's own gate behind the tree's buffers
        set mover $iterm
        set net [$iterm getNet]
        while {[driver_master $net] in $clock_buffers && [llength [$net getITerms]] == 2} {
            set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        }
        if {[regexp {lgcp} [driver_master $net]] && [llength [$net getITerms]] == 2} {
            set mover [[[$net getFirstOutput] getInst] findITerm CLK]
        }
        set arrival [arrival_at $mover]
        set target [expr {$arrival - $sram_clock_lead}]

        # Look for a tap among all tree nets with room
        # A near tap takes the gate's clock pin itself. A farther one on the
        # same side of the bands feeds it through a buffer of its own beside
        # the tap, whose long wire would otherwise slow the tap's other loads.
        # Nets below the gate arrive after its clock pin, so none comes
        # near the target.
        set leaf [$mover getNet]
        lassign [[$mover getInst] getLocation] mx my
        set tap ""
        set best_error $sram_clock_lead
        foreach candidate $tree_taps {
            lassign $candidate name ux uy source
            set net [$block findNet $name]
            if {$net eq "NULL" || $net eq $leaf || [llength [$net getITerms]] > $clock_cluster_size} continue
            set distance [expr {abs($ux - $mx) + abs($uy - $my)}]
            if {$distance <= $sram_tap_reach * $dbu} {
                set fed 0
            } elseif {$distance <= $sram_feed_reach * $dbu && ![crosses_band $ux $uy $mx $my]} {
                set fed 1
                set source [expr {$source + $sram_feed_delay}]
            } else {
                continue
            }
            set error [expr {abs($source - $target)}]
            if {$error < $best_error} {
                set tap [list $net $fed $ux $uy]
                set best_error $error
            }
        }
        if {$tap eq ""} continue
        lassign $tap tap fed ux uy
        $mover disconnect
        if {$fed} {
            set feed [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkfeed_$feeds]
            $feed setLocation $ux $uy
            $feed setPlacementStatus PLACED
            set feed_net [odb::dbNet_create $block clknet_feed_$feeds]
            $feed_net setSigType CLOCK
            [$feed findITerm A] connect $tap
            [$feed findITerm X] connect $feed_net
            $mover connect $feed_net
            incr feeds
        } else {
            $mover connect $tap
        }

        # Remove tree buffers that drive nothing now
        set net $leaf
        while {[llength [$net getITerms]] == 1 && [driver_master $net] in $clock_buffers} {
            set orphan [[$net getFirstOutput] getInst]
            set above [[$orphan findITerm A] getNet]
            foreach buffer_pin [$orphan getITerms] {
                $buffer_pin disconnect
            }
            odb::dbInst_destroy $orphan
            odb::dbNet_destroy $net
            set net $above
        }
        puts [format "cts: %s/%s taps %s%s, %.2f ns ahead" [[$mover getInst] getName] [[$mover getMTerm] getName] \
            [$tap getName] [expr {$fed ? " through a buffer" : ""}] [expr {$arrival - [arrival_at $mover]}]]
    }
}
global_connect
detailed_placement

# Time the ports against the built tree
# The constraints count port delays from the mean clock arrival at the
# registers once the tree is there.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Repair setup, then hold at the fast corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Legalize
detailed_placement
check_placement

# Report both corners
estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out_dir/hold.rpt

# Save the tree
write_db $out_dir/cts.odb
write_def $out_dir/cts.def

# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]

# Choose the summary file
if {[info exists ::scan_chains_file]} {
    set summary_file $::scan_chains_file
} elseif {[info exists ::env(SCAN_CHAINS_FILE)]} {
    set summary_file $::env(SCAN_CHAINS_FILE)
} elseif {[info exists ::env(OUT_DIR)]} {
    set summary_file $::env(OUT_DIR)/scan_chains.txt
} else {
    error "scan_stitch: set scan_chains_file, SCAN_CHAINS_FILE or OUT_DIR"
}

# Trace a clock pin back to its port through buffers, inverters and clock gates
# The result also names the nearest clock gate, or is empty for a free-running pin.
proc scan_clock_source {iterm} {
    set inverted 0
    set gate ""
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted $gate]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            set input CLK
            if {$gate eq ""} {
                set gate [$inst getName]
            }
        } elseif {[regexp {^sg13g2_buf_} $master]} {
            set input A
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set input A
            set inverted [expr {!$inverted}]
        } else {
            break
        }
        set net [[$inst findITerm $input] getNet]
    }
    return {}
}

# Position along a Hilbert curve over the die, so that neighbours in a chain lie close
proc scan_hilbert {x y order} {
    set side [expr {1 << $order}]
    set distance 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr distance [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $distance
}

# Sort the flip-flops by clock
# Flip-flops behind clock gates belong to the clock of the gate.
set die [$block getDieArea]
set order 12
set scale [expr {double((1 << $order) - 1)}]
set width [expr {double([$die xMax] - [$die xMin])}]
set height [expr {double([$die yMax] - [$die yMin])}]
set flops [dict create clk {} hclk {}]
set by_name [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set source [scan_clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
        error "scan_stitch: $name has a clock that reaches no port"
    }
    lassign $source port inverted gate
    if {![dict exists $flops $port]} {
        error "scan_stitch: $name is clocked by $port, which has no chain"
    }
    if {![$inst isPlaced]} {
        error "scan_stitch: $name is not placed"
    }
    lassign [$inst getLocation] x y
    set x [expr {int(($x - [$die xMin]) / $width * $scale)}]
    set y [expr {int(($y - [$die yMin]) / $height * $scale)}]
    dict lappend flops $port [list $name $inverted [scan_hilbert $x $y $order] $gate]
    dict set by_name $name $inst
}

# Pair synchroniser stages
# A chain must never end on a first stage, since its output would then reach a port as
# well as the second stage: each second stage follows its first stage in the chain.
set first_stages [dict create]
set second_stages [dict create]
dict for {name inst} $by_name {
    if {[regexp {^(.*)stage1(\$.*)?$} $name -> prefix]} {
        dict set first_stages $prefix $name
    } elseif {[regexp {^(.*)stage2(\$.*)?$} $name -> prefix]} {
        dict set second_stages $prefix $name
    }
}
set follower [dict create]
dict for {prefix name} $first_stages {
    if {[dict exists $second_stages $prefix]} {
        dict set follower $name [dict get $second_stages $prefix]
    }
}
set followers [dict values $follower]
puts "scan_stitch: [dict size $follower] synchroniser pairs kept together"

# Order each clock's flip-flops
# Flip-flops behind one clock gate stay together, and the groups follow the
# curve by their mean position. A shift from one gated branch to another
# meets the two branches' difference in clock arrival, which costs hold
# buffers, so the chains make as few such steps as they can. Inverted-clock
# flip-flops go first in their chains, ahead of the rising-edge ones.
set ordered [dict create]
dict for {port entries} $flops {
    set group_sum [dict create]
    set group_count [dict create]
    foreach entry $entries {
        lassign $entry name inverted position gate
        dict incr group_count $gate
        dict incr group_sum $gate $position
    }
    set keyed {}
    foreach entry $entries {
        lassign $entry name inverted position gate
        set group_position [expr {[dict get $group_sum $gate] / [dict get $group_count $gate]}]
        lappend keyed [list $name $inverted $position $group_position $gate]
    }
    set entries [lsort -integer -index 2 $keyed]
    set entries [lsort -index 4 $entries]
    set entries [lsort -integer -index 3 $entries]
    set entries [lsort -integer -decreasing -index 1 $entries]
    set names {}
    foreach entry $entries {
        set name [lindex $entry 0]
        if {$name in $followers} continue
        lappend names $name
        if {[dict exists $follower $name]} {
            lappend names [dict get $follower $name]
        }
    }
    dict set ordered $port $names
}

# Cut clk into balanced chains
# Chains 0 to 14 shift on clk and chain 15 on hclk.
set clk_chains 15
set hclk_chain 15
set chains {}
set names [dict get $ordered clk]
set total [llength $names]
if {$total < $clk_chains} {
    error "scan_stitch: $total clk flip-flops for $clk_chains chains"
}
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set left [expr {$total - $start}]
    set length [expr {($left + $clk_chains - $chain - 1) / ($clk_chains - $chain)}]
    set end [expr {$start + $length - 1}]
    if {$chain == $clk_chains - 1} {
        set end [expr {$total - 1}]
    } elseif {[dict exists $follower [lindex $names $end]]} {
        incr end
    }
    lappend chains [lrange $names $start $end]
    set start [expr {$end + 1}]
}
lappend chains [dict get $ordered hclk]
if {[llength [lindex $chains $hclk_chain]] == 0} {
    error "scan_stitch: no hclk flip-flops for chain $hclk_chain"
}

# Connect a pin to a net, letting go of any net it had
proc scan_connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Find or make the net on a flip-flop's output
proc scan_output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
        $q connect $net
    }
    return $net
}

# Stitch
set released {}
set summary [list "chain\tclock\tlength\tfirst\tlast"]
set listing [list "chain\tposition\tflip-flop"]
for {set chain 0} {$chain <= $hclk_chain} {incr chain} {
    set members [lindex $chains $chain]
    set clock [expr {$chain == $hclk_chain ? "hclk" : "clk"}]

    # Feed the first flip-flop from scan_in
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        error "scan_stitch: no port scan_in\[$chain\]"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    # Link each flip-flop to the one before
    set position 0
    foreach name $members {
        set inst [dict get $by_name $name]
        scan_connect [$inst findITerm SCD] $net
        set net [scan_output_net $block $inst]
        lappend listing "$chain\t$position\t$name"
        incr position
    }

    # Drive scan_out through a buffer beside the last flip-flop
    # The RTL ties scan_out low: the tie's buffer is taken over, or a new one is made.
    set last [dict get $by_name [lindex $members end]]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL"} {
        error "scan_stitch: no port scan_out\[$chain\]"
    }
    set out_net [$scan_out getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
        }
    }
    set buffer ""
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            set buffer $inst
            set input [$buffer findITerm A]
            lappend released [$input getNet]
            scan_connect $input $net
        } else {
            lappend released $out_net
            $driver disconnect
        }
    }
    # A new buffer needs global_connect for its supply pins.
    if {$buffer eq ""} {
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out_net
    }
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED

    lappend summary "$chain\t$clock\t[llength $members]\t[lindex $members 0]\t[lindex $members end]"
    puts "scan_stitch: chain $chain on $clock, [llength $members] flip-flops"
}

# Remove ties and buffers that no longer drive anything
set removed 0
foreach net [lsort -unique $released] {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} break
        set next NULL
        if {$driver ne ""} {
            set master [[$driver getMaster] getName]
            if {[regexp {^sg13g2_buf_} $master]} {
                set next [[$driver findITerm A] getNet]
            } elseif {![regexp {^sg13g2_tie} $master]} {
                break
            }
            odb::dbInst_destroy $driver
            incr removed
        }
        odb::dbNet_destroy $net
        set net $next
    }
}
puts "scan_stitch: removed $removed ties and buffers left without loads"

# Check the chain ends
for {set chain 0} {$chain <= $hclk_chain} {incr chain} {
    set last [lindex $chains $chain end]
    if {[dict exists $follower $last] || [regexp {stage1(\$.*)?$} $last]} {
        error "scan_stitch: chain $chain ends on the synchroniser stage $last"
    }
}

# Write the summary, with names as the netlist spells them
set summary [string map {\\ {}} $summary]
set listing [string map {\\ {}} $listing]
file mkdir [file dirname $summary_file]
set channel [open $summary_file w]
puts $channel [join $summary "\n"]
close $channel
set channel [open "[file rootname $summary_file]_order.txt" w]
puts $channel [join $listing "\n"]
close $channel
puts "scan_stitch: wrote $summary_file"

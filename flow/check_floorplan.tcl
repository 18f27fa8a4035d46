# Floorplan and scan check

source [file join [file dirname [info script]] settings.tcl]
set level $::env(LEVEL)

read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0

# Record the outcome of one check
proc verdict {name faults} {
    if {$faults eq {}} {
        puts "check: $name: PASS"
        incr ::passed
    } else {
        foreach fault [lrange $faults 0 9] {
            puts "check: $name: $fault"
        }
        if {[llength $faults] > 10} {
            puts "check: $name: and [expr {[llength $faults] - 10}] more"
        }
        puts "check: $name: FAIL"
        incr ::failed
    }
}

# Utilization
# Standard cells without fill or decap, over the core less the macros. The
# target holds for the routed level, and the tree, hold and repair buffers
# added 3.3 to 3.6 points after placement in runs 12 and 15, so the placed
# level must lie between the target and six points below it.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getName] ni [concat $fill_cells $decap_cells]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set percent [expr {100 * $cell_area / ($core_area - $macro_area)}]
set target [expr {$level eq "merbabu_tf_strip" ? 66.0 : 60.0}]
puts [format "check: %.0f um2 of cells, %.0f um2 of macros, utilization %.1f%% against %.0f%%" \
    $cell_area $macro_area $percent $target]
set faults {}
if {$percent > $target || $percent < $target - 6.0} {
    lappend faults [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" $percent [expr {$target - 6.0}] $target]
}
verdict utilization $faults

# Keep-outs
# Each macro needs a placement blockage over its outline and halo, and no
# row may run under it.
set faults {}
if {[llength $macros] != 24} {
    lappend faults "found [llength $macros] macros, not 24"
}
foreach inst $macros {
    set box [$inst getBBox]
    set pins_north [expr {[$inst getOrient] eq "MX"}]
    set south [expr {round(($pins_north ? $halo_other_sides : $halo_pin_side) * $dbu)}]
    set north [expr {round(($pins_north ? $halo_pin_side : $halo_other_sides) * $dbu)}]
    set side [expr {round($halo_other_sides * $dbu)}]
    set need_x0 [expr {max([$core xMin], [$box xMin] - $side)}]
    set need_y0 [expr {max([$core yMin], [$box yMin] - $south)}]
    set need_x1 [expr {min([$core xMax], [$box xMax] + $side)}]
    set need_y1 [expr {min([$core yMax], [$box yMax] + $north)}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= $need_x0 && [$area yMin] <= $need_y0
                && [$area xMax] >= $need_x1 && [$area yMax] >= $need_y1} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend faults "[$inst getName] has no blockage over its halo"
    }
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] + $side && [$area xMax] > [$box xMin] - $side
                && [$area yMin] < [$box yMax] + $side && [$area yMax] > [$box yMin] - $side} {
            lappend faults "row [$row getName] runs under [$inst getName]"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft]} continue
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]
                && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            lappend faults "[$inst getName] lies in a keep-out"
        }
    }
}
verdict keep-outs $faults

# Macro orientation
set faults {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX}} {
        lappend faults "[$inst getName] is [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
}
verdict "macro orientation" $faults

# Pin sides
# West, east and south pins stay below the north strip that the revision
# cedes.
set strip_top [expr {[$die yMax] - ($level eq "merbabu_tf" ? $strip_share * [$die dy] : 0)}]
set faults {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -regexp -- $name {
        {^hit_} {set edge west}
        {^cand_} {set edge east}
        {^ahb_} {set edge north}
        default {set edge south}
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend faults "$name has [llength $pins] pins"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set found [expr {[$box xMin] == [$die xMin] ? "west" :
                     [$box xMax] == [$die xMax] ? "east" :
                     [$box yMin] == [$die yMin] ? "south" :
                     [$box yMax] == [$die yMax] ? "north" : "inside"}]
    if {$found ne $edge} {
        lappend faults "$name is on the $found edge, not $edge"
    } elseif {$edge ne "north" && [$box yMax] > $strip_top} {
        lappend faults [format "%s reaches y %.2f um, above %.2f um" $name [expr {[$box yMax] / $dbu}] [expr {$strip_top / $dbu}]]
    }
}
verdict "pin sides" $faults

# Delay-pin ties
# Every A_DLY and B_DLY pin of the memories is driven by a tie-high cell.
set faults {}
set ties 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {A_DLY B_DLY}} continue
        set net [$iterm getNet]
        set tied 0
        if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $tie_high_cell} {
                    set tied 1
                }
            }
        }
        if {$tied} {
            incr ties
        } else {
            lappend faults "[$inst getName]/$pin reaches no $tie_high_cell"
        }
    }
}
if {$ties != 32} {
    lappend faults "$ties delay pins tied high, not 32"
}
verdict "delay-pin ties" $faults

# Follow a net through buffers and inverters to the scan inputs it feeds
# Repairs may put a pair of inverters in a chain. Each load comes with the
# number of inversions on its way.
proc scan_loads {net} {
    set loads {}
    set nets [list [list $net 0]]
    while {$nets ne {}} {
        set nets [lassign $nets entry]
        lassign $entry net inversions
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend loads [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_sdf} $master] && $pin eq "SCD"} {
                lappend loads [list flop $inst $inversions]
                continue
            }
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set step 0
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                set step 1
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] [expr {$inversions + $step}]]
                }
            }
        }
    }
    return $loads
}

# Trace a clock pin to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_s?lgcp_} $master]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

# Scan chains
# Sixteen chains from scan_in[i] to scan_out[i], 15 on clk and one on
# hclk, cover every scan flip-flop once. A spare flip-flop whose output is
# open is on no chain; one that a change has put to use must be.
set faults {}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        if {[string match spare_* [$inst getName]] && [[$inst findITerm Q] getNet] eq "NULL"} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
}
puts "check: $scan_flops scan flip-flops, $spare_flops spare flip-flops left out of the chains"
set on_chains 0
set clocks {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend faults "chain $chain has no scan_in"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set chain_clocks {}
    set inverted 0
    set ended 0
    while {$length <= $scan_flops} {
        set loads [scan_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] + [llength $ports] != 1} {
            lappend faults "chain $chain forks or stops after $length flip-flops"
            break
        }
        if {$ports ne {}} {
            set port [lindex $ports 0 1]
            if {$port ne "scan_out\[$chain\]"} {
                lappend faults "chain $chain ends at $port"
            }
            set ended 1
            break
        }
        set flop [lindex $flops 0 1]
        incr inverted [expr {[lindex $flops 0 2] % 2}]
        incr length
        lappend chain_clocks [clock_port [$flop findITerm CLK]]
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend faults "chain $chain stops at [$flop getName], whose Q is open"
            break
        }
    }
    set chain_clocks [lsort -unique $chain_clocks]
    if {[llength $chain_clocks] != 1} {
        lappend faults "chain $chain mixes clocks: $chain_clocks"
    }
    if {$ended} {
        lappend clocks [lindex $chain_clocks 0]
        lappend lengths $length
        incr on_chains $length
        puts "check: chain $chain on [lindex $chain_clocks 0], $length flip-flops, $inverted inverted links"
    }
}
if {[llength [lsearch -all $clocks clk]] != 15 || [llength [lsearch -all $clocks hclk]] != 1} {
    lappend faults "chains by clock: [lsort $clocks], not 15 on clk and 1 on hclk"
}
if {$on_chains != $scan_flops} {
    lappend faults "$on_chains flip-flops on chains of $scan_flops scan flip-flops"
}
set clk_lengths {}
foreach clock $clocks length $lengths {
    if {$clock eq "clk"} {
        lappend clk_lengths $length
    }
}
if {$clk_lengths ne {} && [tcl::mathfunc::max {*}$clk_lengths] > 1.1 * [tcl::mathfunc::min {*}$clk_lengths]} {
    lappend faults "clk chains range from [tcl::mathfunc::min {*}$clk_lengths] to [tcl::mathfunc::max {*}$clk_lengths] flip-flops"
}
verdict "scan chains" $faults

# Routing layers
# Signals stay on Metal1 to Metal5, TopMetal1 carries the supplies alone,
# and nothing is drawn on TopMetal2.
set faults {}
set top_signal [$tech findLayer Metal5]
lassign [split $signal_layers -] low high
if {[[$tech findLayer $high] getRoutingLevel] > [$top_signal getRoutingLevel]} {
    lappend faults "signal layers $signal_layers reach above Metal5"
}
if {[$block getMaxRoutingLayer] > [$top_signal getRoutingLevel]} {
    lappend faults "the database lets signals route up to level [$block getMaxRoutingLayer]"
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
            lappend faults "[$net getName] has a wire on [$layer getName]"
            break
        }
    }
}
set top_metal_2 [$tech findLayer TopMetal2]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape getTechLayer] eq $top_metal_2} {
                lappend faults "[$net getName] has a strap on TopMetal2"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $top_metal_2} {
                lappend faults "pin [$bterm getName] is on TopMetal2"
            }
        }
    }
}
verdict "routing layers" $faults

puts "check: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}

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

# Sort the clock's loads into units
# A unit is a free register or a gate with the registers below it. The
# memories' gates are set aside for taps of their own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] clock_zones.tcl]
source [file join [file dirname [info script]] bands.tcl]

set clock_net [$block findNet clk]
set units {}
set memory_gates {}
set spare_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set weight 1
    if {[string match spare_* [$inst getName]]} {
        lappend spare_gates $inst
        $iterm disconnect
        continue
    }
    if {[regexp {lgcp} [[$inst getMaster] getName]]} {
        set loads [lsearch -all -inline -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
        if {[lsearch -exact [lmap load $loads {[[$load getInst] getMaster] isBlock}] 1] >= 0} {
            lappend memory_gates $inst
            $iterm disconnect
            continue
        }
        set weight [llength $loads]
    }
    lappend units [list $iterm $x $y $weight [clock_zone $x $y]]
}

# Cut each zone into regions of about clock_region_sinks registers
# The spine is cut along its height, a channel along its length, each at
# equal shares of the registers, and a gate goes whole to the region of
# its own place.
set regions [dict create]
foreach zone {s c1 c2 c3} {
    set members [lsearch -all -inline -exact -index 4 $units $zone]
    if {$members eq {}} continue
    set axis [expr {$zone eq "s" ? 2 : 1}]
    set total [tcl::mathop::+ {*}[lmap unit $members {lindex $unit 3}]]
    set count [expr {max(1, round(double($total) / $clock_region_sinks))}]
    set share [expr {double($total) / $count}]
    set sum 0
    foreach unit [lsort -integer -index $axis $members] {
        set weight [lindex $unit 3]
        set index [expr {min($count - 1, int(($sum + $weight / 2.0) / $share)) + 1}]
        dict lappend regions ${zone}_$index $unit
        incr sum $weight
    }
}

# Place a tap at the middle of each region and hang the region on it
set taps [dict create]
foreach region [lsort -dictionary [dict keys $regions]] {
    set members [dict get $regions $region]
    set total [tcl::mathop::+ {*}[lmap unit $members {lindex $unit 3}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap unit $members {expr {[lindex $unit 1] * [lindex $unit 3]}}]] / double($total))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap unit $members {expr {[lindex $unit 2] * [lindex $unit 3]}}]] / double($total))}]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clktap_$region]
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_tap_$region]
    $net setSigType CLOCK
    [$tap findITerm X] connect $net
    foreach unit $members {
        set iterm [lindex $unit 0]
        $iterm disconnect
        $iterm connect $net
    }
    dict set taps $region [list $tap $x $y [clock_zone $x $y] $total [llength $members]]
    puts [format "cts: region %-5s %5d registers in %4d units, tap at (%.0f %.0f)" $region $total [llength $members] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Lay the trunk
# The clk pin stands below an opening of band F near the corridor. Its
# root buffer sits in channel 3 above the opening, and lines of buffers
# run from there along the middle of each channel, up the corridor and up
# the spine, so that no trunk net crosses a band. Each tap takes its clock
# from the line of its zone, from the buffer just before it.
set trunk_count 0
proc trunk_buffer {x y input} {
    global block trunk_count clock_root_buffer
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clktrunk_$trunk_count]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_trunk_$trunk_count]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    incr trunk_count
    return $net
}

# Lay one straight line of buffers at most trunk_step apart
# A line that branches off another starts with a buffer of its own. Returns
# its stretches, each the span along the line that a net serves.
proc trunk_line {input x0 y0 x1 y1 start} {
    global trunk_step dbu
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / ($trunk_step * $dbu))))}]
    set stretches {}
    for {set i 0} {$i < $count} {incr i} {
        if {$i > 0 || $start} {
            set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
            set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
            set input [trunk_buffer $x $y $input]
        }
        lappend stretches [list [expr {$length * $i / double($count)}] [expr {$length * ($i + 1) / double($count)}] $input]
    }
    return $stretches
}

# Find the net that serves a point of a line
proc line_net {stretches along} {
    foreach stretch $stretches {
        lassign $stretch from to net
        if {$along <= $to} {
            return $net
        }
    }
    return [lindex $stretches end 2]
}

set clock_port [$clock_net getBTerms]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set low_line [dict get $channel_middle c3]
set root_net [trunk_buffer $root_x $low_line $clock_net]

# Reach of each line: the farthest tap that it serves
proc reach {zone side} {
    global taps root_x corridor_middle spine_middle
    set origin [expr {$zone eq "c3" ? $root_x : $corridor_middle}]
    set far $origin
    dict for {region tap} $taps {
        lassign $tap inst x y tap_zone
        if {$tap_zone ne $zone} continue
        if {$side eq "west" && $x < $far} {
            set far $x
        } elseif {$side eq "east" && $x > $far} {
            set far $x
        }
    }
    return $far
}
set spine_low $low_line
set spine_high $low_line
dict for {region tap} $taps {
    lassign $tap inst x y zone
    if {$zone eq "s"} {
        set spine_low [expr {min($spine_low, $y)}]
        set spine_high [expr {max($spine_high, $y)}]
    }
}

# Channel 3 both ways, then the corridor, channels 2 and 1 and the spine
# Every line starts with a buffer where it branches, and the root buffer
# drives only the starts of channel 3's halves and of the corridor. Run 50's
# root buffer drove both halves of channel 3 itself, 1,350 um of wire, and
# the taps behind its far ends arrived up to 0.33 ns later at sign-off than
# on the estimate. Channel 2 branches off the corridor's upper half, so
# that the lower half ends in one load.
set lines [dict create]
dict set lines c3_west [list $root_x $low_line [trunk_line $root_net $root_x $low_line $spine_middle $low_line 1]]
dict set lines c3_east [list $root_x $low_line [trunk_line $root_net $root_x $low_line [reach c3 east] $low_line 1]]
set corridor_input $root_net
set middle_line [dict get $channel_middle c2]
set high_line [dict get $channel_middle c1]
set lower [trunk_line $corridor_input $corridor_middle $low_line $corridor_middle $middle_line 1]
set upper [trunk_line [lindex $lower end 2] $corridor_middle $middle_line $corridor_middle $high_line 1]
foreach zone {c2 c1} line [list $middle_line $high_line] input [list [lindex $upper 0 2] [lindex $upper end 2]] {
    dict set lines ${zone}_west [list $corridor_middle $line [trunk_line $input $corridor_middle $line [reach $zone west] $line 1]]
    dict set lines ${zone}_east [list $corridor_middle $line [trunk_line $input $corridor_middle $line [reach $zone east] $line 1]]
}
set spine_input [lindex [dict get $lines c3_west] 2 end 2]
dict set lines s_north [list $spine_middle $low_line [trunk_line $spine_input $spine_middle $low_line $spine_middle $spine_high 1]]
if {$spine_low < $low_line} {
    dict set lines s_south [list $spine_middle $low_line [trunk_line $spine_input $spine_middle $low_line $spine_middle $spine_low 1]]
}

# Hang each tap on its line
dict for {region tap} $taps {
    lassign $tap inst x y zone
    if {$zone eq "s"} {
        set line [expr {$y >= $low_line ? "s_north" : "s_south"}]
    } else {
        set origin [expr {$zone eq "c3" ? $root_x : $corridor_middle}]
        set line ${zone}_[expr {$x < $origin ? "west" : "east"}]
    }
    lassign [dict get $lines $line] line_x line_y stretches
    set along [expr {$zone eq "s" ? abs($y - $line_y) : abs($x - $line_x)}]
    [$inst findITerm A] connect [line_net $stretches $along]
}
puts "cts: trunk of $trunk_count buffers to [dict size $taps] taps"

# Build each region's tree below its tap
# Only the listed nets get trees. The gates' trees are built first, so that
# the taps' trees, built next, balance each region's free registers against
# the gates' finished subtrees. The memories' gates get their clocks from
# the trunk further below. A spare gate drives its group's flip-flops
# directly and gets no tree.
set gate_nets {}
foreach inst [$block getInsts] {
    if {[regexp {lgcp} [[$inst getMaster] getName]] && $inst ni $memory_gates && ![string match spare_* [$inst getName]]} {
        lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set tap_nets [lmap region [dict keys $taps] {set region clknet_tap_$region}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -clk_nets $gate_nets {*}$tree_tool_options
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -clk_nets [concat $tap_nets hclk] {*}$tree_tool_options
estimate_parasitics -placement

# Size down the tree's buffers
# The tree builder sizes most of its buffers sg13g2_buf_16, which load their
# drivers and burn about twice the power of sg13g2_buf_8. Each is tried at
# the smaller size, and it keeps that where no pin of its net or its input
# then passes clock_slew_aim at the slow corner.
set small [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set large [[ord::get_db] findMaster [lindex $clock_buffers end]]
set swapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $large && [string match clkbuf_* [$inst getName]]} {
        $inst swapMaster $small
        lappend swapped $inst
    }
}
estimate_parasitics -placement
proc worst_slew {inst} {
    set worst [get_property [get_pins [$inst getName]/A] slew_max]
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
    }
    return $worst
}
set restored 0
foreach inst $swapped {
    if {[worst_slew $inst] > $clock_slew_aim} {
        $inst swapMaster $large
        incr restored
    }
}
puts "cts: [expr {[llength $swapped] - $restored}] of [llength $swapped] tree buffers sized down"
estimate_parasitics -placement

# Tell the registers below a net
# Spare flip-flops never toggle, so they do not count.
proc registers_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
        set output ""
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set output $other
            }
        }
        if {[regexp {lgcp|_buf_|_inv_} [$master getName]] && $output ne ""} {
            lappend pins {*}[registers_below [$output getNet]]
        } else {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

# Mean late arrival of each region's registers
proc region_arrivals {} {
    global taps
    set arrivals [dict create]
    dict for {region tap} $taps {
        set net [[[lindex $tap 0] findITerm X] getNet]
        set values [lmap pin [registers_below $net] {get_property [get_pins $pin] arrival_max_rise}]
        dict set arrivals $region [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    return $arrivals
}

# Pad the early regions
# Each region's registers should arrive with the latest region's, as built
# before any pad. A region that arrives earlier gets buffers in series ahead
# of its tap, beside it, one for each clock_pad_delay of the difference.
# Later passes add or take out pads where the estimate moved.
set pad_count 0
set region_pads [dict create]
proc pad_tap {region count} {
    global block taps pad_count clock_buffers dbu region_pads
    set tap [lindex [dict get $taps $region] 0]
    lassign [$tap getLocation] x y
    set input [[$tap findITerm A] getNet]
    [$tap findITerm A] disconnect
    for {set i 0} {$i < $count} {incr i} {
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] clkpad_$pad_count]
        $pad setLocation $x [expr {$y + round(4 * $dbu * ($i + 1))}]
        $pad setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_pad_$pad_count]
        $net setSigType CLOCK
        [$pad findITerm A] connect $input
        [$pad findITerm X] connect $net
        set input $net
        dict lappend region_pads $region $pad
        incr pad_count
    }
    [$tap findITerm A] connect $input
}
proc unpad_tap {region count} {
    global taps region_pads
    set tap [lindex [dict get $taps $region] 0]
    for {set i 0} {$i < $count} {incr i} {
        set pad [lindex [dict get $region_pads $region] end]
        if {[llength [[[$pad findITerm X] getNet] getITerms]] > 2} break
        dict set region_pads $region [lrange [dict get $region_pads $region] 0 end-1]
        set input [[$pad findITerm A] getNet]
        set output [[$pad findITerm X] getNet]
        [$tap findITerm A] disconnect
        foreach pin [$pad getITerms] {
            $pin disconnect
        }
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output
        [$tap findITerm A] connect $input
    }
}
proc pad_pass {pass} {
    global target region_pads clock_pad_delay
    set arrivals [region_arrivals]
    if {$pass == 1} {
        set target [tcl::mathfunc::max {*}[lmap {region values} $arrivals {lindex $values 0}]]
    }
    set added 0
    set removed 0
    dict for {region values} $arrivals {
        set count [expr {int(floor(($target - [lindex $values 0]) / $clock_pad_delay + 0.5))}]
        set present [expr {[dict exists $region_pads $region] ? [llength [dict get $region_pads $region]] : 0}]
        set count [expr {max($count, -$present)}]
        puts [format "cts: pass %d region %-5s mean %.3f (%.3f to %.3f) ns, %+d pads" $pass $region {*}$values $count]
        if {$count > 0} {
            pad_tap $region $count
            incr added $count
        } elseif {$count < 0} {
            unpad_tap $region [expr {-$count}]
            incr removed [expr {-$count}]
        }
    }
    puts [format "cts: pass %d added %d pads and took out %d, aiming at %.3f ns" $pass $added $removed $target]
    estimate_parasitics -placement
}
for {set pass 1} {$pass <= 3} {incr pass} {
    pad_pass $pass
}

# Give each memory's gate its clock ahead of its registers
# The gate's clock pin takes the trunk, pad or tap net whose arrival lies
# nearest to its region's registers less sram_clock_lead and the gate's own
# delay. A net within sram_tap_reach feeds the pin itself; one further away
# in the gate's own zone, up to sram_feed_reach, feeds it through a
# buffer of its own beside the net's driver, so that the long wire slows no
# other load.
set arrivals [region_arrivals]
set sources {}
foreach net [$block getNets] {
    if {![regexp {^clknet_(trunk|pad|tap)_} [$net getName]]} continue
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    lappend sources [list $net $x $y [get_property [get_pins [$driver getName]/X] arrival_max_rise]]
}
set feeds 0
foreach gate $memory_gates {
    lassign [$gate getLocation] gx gy
    set region ""
    set best 0
    dict for {name tap} $taps {
        lassign $tap inst x y
        if {[crosses_band $x $y $gx $gy]} continue
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$region eq "" || $distance < $best} {
            set region $name
            set best $distance
        }
    }
    set aim [expr {[lindex [dict get $arrivals $region] 0] - $sram_clock_lead - $sram_gate_delay}]
    set choice ""
    set best_error 0
    foreach source $sources {
        lassign $source net x y arrival
        if {[llength [$net getITerms]] > $clock_cluster_size || [clock_zone $x $y] ne [clock_zone $gx $gy]} continue
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance <= $sram_tap_reach * $dbu} {
            set fed 0
        } elseif {$distance <= $sram_feed_reach * $dbu} {
            set fed 1
            set arrival [expr {$arrival + $sram_feed_delay}]
        } else {
            continue
        }
        set error [expr {abs($arrival - $aim)}]
        if {$choice eq "" || $error < $best_error} {
            set choice [list $net $fed $x $y]
            set best_error $error
        }
    }
    if {$choice eq ""} {
        error "cts: no clock source for [$gate getName] within reach"
    }
    lassign $choice net fed x y
    set pin [$gate findITerm CLK]
    if {$fed} {
        set feed [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clktap_mem_$feeds]
        $feed setLocation $x $y
        $feed setPlacementStatus PLACED
        set feed_net [odb::dbNet_create $block clknet_tap_mem_$feeds]
        $feed_net setSigType CLOCK
        [$feed findITerm A] connect $net
        [$feed findITerm X] connect $feed_net
        $pin connect $feed_net
        incr feeds
    } else {
        $pin connect $net
    }
    puts [format "cts: %s in %s takes %s%s, aiming at %.2f ns (off by %.2f)" [$gate getName] $region [$net getName] \
        [expr {$fed ? " through a buffer" : ""}] $aim $best_error]
}
estimate_parasitics -placement

# Pad again for the memories' loads
# A memory on a pad or a tap net slows its region a little, and a pad that
# feeds a memory stays.
pad_pass 4

# Hang each spare gate on a leaf of its region's tree
# A spare gate sorted into a region like a register got a branch of its own
# from the tap, balanced down to the registers' depth: 77 buffers on the
# base and 89 on the revision served spare gates alone and ran on every
# cycle. Each spare gate instead takes the nearest net of a region's tree
# above its gates that drives registers or gates and has a load to spare
# under the fanout limit, on the gate's side of every band, and one further
# than spare_leaf_reach is reported. Its clock pin then arrives with that
# net's registers.
proc free_leaves {net} {
    set leaves {}
    set ends 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {_buf_|_inv_} [[$inst getMaster] getName]]} {
            lappend leaves {*}[free_leaves [[$inst findITerm [expr {[regexp {_inv_} [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]]
        } else {
            incr ends
        }
    }
    if {$ends > 0} {
        lappend leaves $net
    }
    return $leaves
}
set leaves {}
dict for {region tap} $taps {
    foreach net [free_leaves [[[lindex $tap 0] findITerm X] getNet]] {
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        lappend leaves [list $net $x $y]
    }
}
set reach [expr {$spare_leaf_reach * $dbu}]
set farthest 0
foreach gate $spare_gates {
    lassign [$gate getLocation] gx gy
    set choice ""
    set best 0
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {[llength [$net getITerms]] > $clock_cluster_size || [crosses_band $x $y $gx $gy]} continue
        if {$choice eq "" || $distance < $best} {
            set choice $net
            set best $distance
        }
    }
    if {$choice eq ""} {
        error "cts: no leaf with a load to spare for [$gate getName]"
    }
    if {$best > $reach} {
        puts [format "cts: %s takes %s at %.0f um, beyond %.0f um" [$gate getName] [$choice getName] [expr {$best / double($dbu)}] $spare_leaf_reach]
    }
    set farthest [expr {max($farthest, $best)}]
    [$gate findITerm CLK] connect $choice
}
puts [format "cts: %d spare gates hung on free leaves, the farthest %.0f um from its driver" [llength $spare_gates] [expr {$farthest / double($dbu)}]]
estimate_parasitics -placement

# Give the trunk the tree's wiring rule
# The tree builder gives its upper nets a rule of wider spacing, and the
# trunk's long nets take the same.
set rule [$block findNonDefaultRule CTS_NDR_0]
if {$rule ne "NULL"} {
    foreach net [$block getNets] {
        if {[regexp {^clknet_(trunk|pad|tap)_} [$net getName]]} {
            $net setNonDefaultRule $rule
        }
    }
}

# Report the regions, their trunk paths and the memories' leads
# A tap's trunk path counts the trunk buffers and pads from the clk pin and
# the wire between their places.
set arrivals [region_arrivals]
dict for {region values} $arrivals {
    set tap [lindex [dict get $taps $region] 0]
    set stages 0
    set pads 0
    set wire 0
    set inst $tap
    while 1 {
        lassign [$inst getLocation] x y
        set net [[$inst findITerm A] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
            incr wire [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
            break
        }
        set inst [$driver getInst]
        lassign [$inst getLocation] ux uy
        incr wire [expr {abs($ux - $x) + abs($uy - $y)}]
        if {[string match clkpad_* [$inst getName]]} {
            incr pads
        } else {
            incr stages
        }
    }
    puts [format "cts: region %-5s tap %.3f ns after %d trunk buffers, %d pads and %.0f um, registers %.3f (%.3f to %.3f) ns" \
        $region [get_property [get_pins [$tap getName]/X] arrival_max_rise] $stages $pads [expr {$wire / double($dbu)}] {*}$values]
}
foreach gate $memory_gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        puts [format "cts: memory clock %s at %.3f ns" $pin [get_property [get_pins $pin] arrival_max_rise]]
    }
}

# Count clock nets below the taps that cross a band
set crossing 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getName] eq "clk" || [regexp {^clknet_(trunk|pad)_} [$net getName]]} continue
    if {![regexp {lgcp|_buf_} [[[$driver getInst] getMaster] getName]]} continue
    if {[$net getSigType] ne "CLOCK" && ![regexp {lgcp} [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] dx dy
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        lassign [[$iterm getInst] getLocation] lx ly
        if {[crosses_band $dx $dy $lx $ly]} {
            incr crossing
            puts "cts: [$net getName] crosses a band to [[$iterm getInst] getName]"
            break
        }
    }
}
puts "cts: $crossing clock nets below the taps cross a band"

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

# Spare cell groups

# Sourced by the placement after the scan stitch, with clock_zones.tcl
# already read. Lengths are in database units unless named in um.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [$block findNet clk]

# Mixes
# Each entry is a master and a count. The register group's flip-flops hang
# on two leaf buffers of eight, the kit's fanout limit. They are
# sg13g2_buf_4: two sg13g2_buf_8 loaded the group's clock gate to 162 ps
# of slew, over the clock network's 150 ps.
set spare_mix(general) {
    sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_2 2 sg13g2_and2_1 1 sg13g2_or2_1 1
    sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_4 1
    sg13g2_dlygate4sd3_1 1 sg13g2_sdfrbpq_1 2 sg13g2_slgcp_1 1 sg13g2_tielo 5 sg13g2_tiehi 1
}
set spare_mix(strong) [string map {"sg13g2_buf_4 1" "sg13g2_buf_8 2"} $spare_mix(general)]
set spare_mix(register) {
    sg13g2_sdfrbpq_1 16 sg13g2_slgcp_1 1 sg13g2_buf_4 2 sg13g2_nor4_1 4 sg13g2_nand4_1 1
    sg13g2_inv_2 4 sg13g2_and2_1 2 sg13g2_a21o_1 16 sg13g2_tielo 18 sg13g2_tiehi 1
}
set spare_rows(general) 4
set spare_rows(strong) 4
set spare_rows(register) 8

# Name a spare by its group and cell
proc spare_token {master} {
    regsub {^sg13g2_} $master {} token
    regsub {_1$} $token {} token
    return $token
}

proc spare_area {kind} {
    global spare_mix db
    set area 0.0
    foreach {master count} $spare_mix($kind) {
        set cell [$db findMaster $master]
        set area [expr {$area + $count * [$cell getWidth] * [$cell getHeight]}]
    }
    return $area
}

# Find the free area and the budget
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + double([$box dx]) * [$box dy]}]
        lappend macros $inst
    }
}
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
set spare_budget [expr {$spare_budget_points / 100.0 * $free_area}]
puts [format "spares: free area %.0f um2, budget %.0f um2 (%.2f point)" \
    [expr {$free_area / $dbu / $dbu}] [expr {$spare_budget / $dbu / $dbu}] $spare_budget_points]

# Collect the boxes that a group must not touch
# Macros with their halos, and each macro's pin front, the strip outside
# the edge that holds its signal pins.
set keep_out {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set front [expr {round($spare_pin_front * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set sum 0.0
    set pins 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr pins
    }
    if {$pins == 0} continue
    if {$sum / $pins < ([$box yMin] + [$box yMax]) / 2.0} {
        lappend keep_out [list [$box xMin] [expr {[$box yMin] - $front}] [$box xMax] [$box yMin]]
    } else {
        lappend keep_out [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $front}]]
    }
}

# Index the rows by their lower edge
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [$box dy]
}

proc overlaps {box others gap} {
    lassign $box x0 y0 x1 y1
    foreach other $others {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 + $gap && $a0 < $x1 + $gap && $y0 < $b1 + $gap && $b0 < $y1 + $gap} {
            return 1
        }
    }
    return 0
}

# Find a legal box near a point
# Rows are tried outwards from the point's row, and places along them
# outwards in steps of a few sites, so the box lands on the nearest spot
# where every row it needs is there and nothing kept out lies under it.
proc find_box {x y width count} {
    global rows row_height site_width keep_out group_boxes dbu core
    set row_ys [lsort -integer [dict keys $rows]]
    set height [expr {$count * $row_height}]
    set aim_y [expr {$y - $height / 2}]
    set first [lsearch -sorted -integer -bisect $row_ys $aim_y]
    set first [expr {max(0, $first)}]
    set step [expr {10 * $site_width}]
    set reach [expr {round(150 * $dbu)}]
    for {set shift 0} {$shift < 80} {incr shift} {
        foreach index [list [expr {$first - $shift}] [expr {$first + $shift + 1}]] {
            if {$index < 0 || $index + $count > [llength $row_ys]} continue
            set bottom [lindex $row_ys $index]
            for {set offset 0} {$offset <= $reach} {incr offset $step} {
                foreach sign {1 -1} {
                    set x0 [expr {$x - $width / 2 + $sign * $offset}]
                    set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
                    set x1 [expr {$x0 + $width}]
                    set box [list $x0 $bottom $x1 [expr {$bottom + $height}]]
                    if {[box_fits $box $index $count $row_ys]} {
                        return $box
                    }
                }
            }
        }
    }
    return {}
}

proc box_fits {box index count row_ys} {
    global rows keep_out group_boxes dbu
    lassign $box x0 y0 x1 y1
    for {set i 0} {$i < $count} {incr i} {
        set row_y [lindex $row_ys [expr {$index + $i}]]
        if {$i > 0 && $row_y != [lindex $row_ys [expr {$index + $i - 1}]] + ($y1 - $y0) / $count} {
            return 0
        }
        set covered 0
        foreach span [dict get $rows $row_y] {
            lassign $span a b
            if {$a <= $x0 && $x1 <= $b} {
                set covered 1
            }
        }
        if {!$covered} {
            return 0
        }
    }
    if {[overlaps $box $keep_out 0] || [overlaps $box $group_boxes [expr {round(5 * $dbu)}]]} {
        return 0
    }
    return 1
}

# Lay out one group
# The cells are dealt into the rows by width, widest first, and abutted
# from the box's west edge. Each cell takes its row's orientation.
set group_boxes {}
set spare_groups {}
set spare_area_used 0.0
proc place_group {group kind zone x y} {
    global spare_mix spare_rows db block rows row_height group_boxes spare_groups spare_area_used clock_net
    set count $spare_rows($kind)
    set cells {}
    foreach {master number} $spare_mix($kind) {
        for {set n 0} {$n < $number} {incr n} {
            lappend cells [list $master $n [[$db findMaster $master] getWidth]]
        }
    }
    set fill [lrepeat $count 0]
    set lanes [lrepeat $count {}]
    foreach cell [lsort -integer -decreasing -index 2 $cells] {
        set lane 0
        for {set i 1} {$i < $count} {incr i} {
            if {[lindex $fill $i] < [lindex $fill $lane]} {
                set lane $i
            }
        }
        lset fill $lane [expr {[lindex $fill $lane] + [lindex $cell 2]}]
        lset lanes $lane [concat [lindex $lanes $lane] [list $cell]]
    }
    set width [tcl::mathfunc::max {*}$fill]
    set box [find_box $x $y $width $count]
    if {$box eq {}} {
        error "spares: no legal place for group $group near ([expr {$x / 1000.0}] [expr {$y / 1000.0}]) um"
    }
    lappend group_boxes $box
    lassign $box x0 y0

    # Create and place the cells
    set insts [dict create]
    for {set i 0} {$i < $count} {incr i} {
        set row_y [expr {$y0 + $i * $row_height}]
        set orient [lindex [dict get $rows $row_y] 0 2]
        set cursor $x0
        foreach cell [lsort -index 0 [lindex $lanes $i]] {
            lassign $cell master n cell_width
            set name spare_${group}_[spare_token $master]_$n
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            dict lappend insts $master $inst
            incr cursor $cell_width
        }
    }

    # Wire the clock
    set gate [lindex [dict get $insts sg13g2_slgcp_1] 0]
    [$gate findITerm CLK] connect $clock_net
    set gated [odb::dbNet_create $block spare_${group}_gclk]
    [$gate findITerm GCLK] connect $gated
    set flops [dict get $insts sg13g2_sdfrbpq_1]
    if {$kind eq "register"} {
        set leaves [dict get $insts sg13g2_buf_4]
        foreach leaf $leaves n {0 1} {
            [$leaf findITerm A] connect $gated
            set net [odb::dbNet_create $block spare_${group}_leaf_$n]
            [$leaf findITerm X] connect $net
            foreach flop [lrange $flops [expr {8 * $n}] [expr {8 * $n + 7}]] {
                [$flop findITerm CLK] connect $net
            }
        }
    } else {
        foreach flop $flops {
            [$flop findITerm CLK] connect $gated
        }
    }

    # Tie every other input low, eight loads to a tie
    set ties [dict get $insts sg13g2_tielo]
    set tie_index 0
    set loads 0
    set tie_net ""
    dict for {master members} $insts {
        if {$master in {sg13g2_tielo sg13g2_tiehi}} continue
        foreach inst $members {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
                if {$tie_net eq "" || $loads == 8} {
                    set tie [lindex $ties $tie_index]
                    if {$tie eq ""} {
                        error "spares: group $group has more inputs than its ties can hold"
                    }
                    set tie_net [odb::dbNet_create $block spare_${group}_lo_$tie_index]
                    [$tie findITerm L_LO] connect $tie_net
                    incr tie_index
                    set loads 0
                }
                $iterm connect $tie_net
                incr loads
            }
        }
    }
    if {$tie_index != [llength $ties]} {
        error "spares: group $group uses $tie_index of its [llength $ties] ties"
    }

    # Keep the repairs off the gates
    # The clock gate and the flip-flops stay free, since the tree builder
    # moves the gate's clock pin onto its tree.
    dict for {master members} $insts {
        if {$master in {sg13g2_sdfrbpq_1 sg13g2_slgcp_1}} continue
        foreach inst $members {
            $inst setDoNotTouch 1
        }
    }
    lappend spare_groups [list $group $kind $zone $box]
    set spare_area_used [expr {$spare_area_used + [spare_area $kind]}]
    lassign $box bx0 by0 bx1 by1
    puts [format "spares: group %-4s %-8s in %-8s at (%.1f %.1f) to (%.1f %.1f) um" $group $kind $zone \
        [expr {$bx0 / 1000.0}] [expr {$by0 / 1000.0}] [expr {$bx1 / 1000.0}] [expr {$by1 / 1000.0}]]
}

proc budget_left {kind} {
    global spare_budget spare_area_used
    return [expr {$spare_area_used + [spare_area $kind] <= $spare_budget}]
}

# Place the register group beside the register file
set sum_x 0.0
set sum_y 0.0
set settings 0
foreach inst [$block getInsts] {
    if {[string match u_csr.* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr settings
    }
}
if {$settings == 0} {
    error "spares: no register of u_csr found"
}
place_group reg register [clock_zone [expr {round($sum_x / $settings)}] [expr {round($sum_y / $settings)}]] \
    [expr {round($sum_x / $settings)}] [expr {round($sum_y / $settings)}]

# Place strong groups along the spine and in the corridor
# The lines sit beside the clock trunk's, which runs along the same middles.
set aside [expr {round($spare_line_offset * $dbu)}]
set spine_height [expr {[$core dy]}]
set count [expr {max(1, round(double($spine_height) / ($spare_spine_step * $dbu)))}]
set strong 0
for {set i 0} {$i < $count} {incr i} {
    set y [expr {[$core yMin] + round(($i + 0.5) * $spine_height / double($count))}]
    place_group s[incr strong] strong s [expr {$::spine_middle + $aside}] $y
}
set middles [lmap zone {c1 c2 c3} {dict get $::channel_middle $zone}]
foreach upper [lrange $middles 0 1] lower [lrange $middles 1 2] {
    place_group s[incr strong] strong corridor [expr {$::corridor_middle + $aside}] [expr {($upper + $lower) / 2}]
}

# Place general groups along the channels' middle lines
# The channels share what the budget leaves after a reserve of
# spare_reserve groups for the cells out of reach, at most one for each
# spare_channel_step of their length. Each further group goes to the
# channel whose edge then lies farthest from its line, so that a tall
# channel gets a shorter step than a low one.
set general_area [spare_area general]
set left [expr {$spare_budget - $spare_area_used - $spare_reserve * $general_area}]
set length [expr {[$core xMax] - $::spine_east}]
set most [expr {int(floor(double($length) / ($spare_channel_step * $dbu)))}]
set total [expr {min(int(floor($left / $general_area)), 3 * $most)}]
set edges [dict create]
foreach zone {c3 c2 c1} lower {0 2 4} {
    set height [expr {[lindex $::zone_bands [expr {$lower + 1}] 0] - [lindex $::zone_bands $lower 1]}]
    dict set edges $zone [expr {$height / 2.0 + $aside}]
}
set counts [dict create c1 0 c2 0 c3 0]
for {set n 0} {$n < $total} {incr n} {
    set choice ""
    set worst -1
    foreach zone {c1 c2 c3} {
        set count [dict get $counts $zone]
        set far [expr {$count == 0 ? 1e18 : [dict get $edges $zone] + $length / (2.0 * $count)}]
        if {$far > $worst} {
            set worst $far
            set choice $zone
        }
    }
    if {$choice eq ""} break
    dict incr counts $choice
}
set general 0
foreach zone {c1 c2 c3} {
    set y [expr {[dict get $::channel_middle $zone] + $aside}]
    set count [dict get $counts $zone]
    if {$count == 0} {
        error "spares: the budget leaves no group for channel $zone"
    }
    for {set i 0} {$i < $count} {incr i} {
        set x [expr {$::spine_east + round(($i + 0.5) * $length / double($count))}]
        place_group g[incr general] general $zone $x $y
    }
    puts [format "spares: %d general groups in %s, %.0f um apart, the channel's edge %.0f um from their line" $count $zone \
        [expr {$length / double($count) / $dbu}] [expr {[dict get $edges $zone] / $dbu}]]
}

# Reach the farthest cells
# Each cell's distance to its nearest group centre is kept, and while the
# budget holds another group, one goes to the cell that lies farthest.
set cell_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend cell_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
}
proc group_centre {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set nearest [lrepeat [llength $cell_points] 1e18]
proc update_nearest {box} {
    global cell_points nearest
    lassign [group_centre $box] gx gy
    set i 0
    foreach point $cell_points {
        lassign $point x y
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance < [lindex $nearest $i]} {
            lset nearest $i $distance
        }
        incr i
    }
}
proc farthest {} {
    global nearest
    set worst 0
    set index 0
    set i 0
    foreach distance $nearest {
        if {$distance > $worst} {
            set worst $distance
            set index $i
        }
        incr i
    }
    return [list $index $worst]
}
foreach group $spare_groups {
    update_nearest [lindex $group 3]
}
# Aim a new group at the farthest cell's neighbours
# The group goes to the middle of the cells within reach of the farthest
# one that lie as far out as it does, so that one group serves the corner
# that they share and still reaches the farthest.
proc neighbours_middle {index worst} {
    global cell_points nearest spare_reach dbu
    set reach [expr {$spare_reach * $dbu}]
    set beyond [expr {min($reach, $worst / 2.0)}]
    lassign [lindex $cell_points $index] fx fy
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach point $cell_points distance $nearest {
        lassign $point x y
        if {$distance > $beyond && abs($x - $fx) + abs($y - $fy) <= $reach} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count]
}
set extra 0
while {[budget_left general]} {
    lassign [farthest] index worst
    if {$worst <= $spare_reach_floor * $dbu} break
    lassign [lindex $cell_points $index] x y name
    lassign [neighbours_middle $index $worst] x y count
    puts [format "spares: %s lies %.0f um from every group; %d cells near it lie out too" $name [expr {$worst / double($dbu)}] $count]
    place_group g[incr general] general [clock_zone $x $y] $x $y
    update_nearest [lindex $spare_groups end 3]
    incr extra
}
lassign [farthest] index worst
puts [format "spares: %d groups (%d general, %d strong, 1 register), %.0f um2 of %.0f (%.3f point), %d placed for reach" \
    [llength $spare_groups] $general $strong [expr {$spare_area_used / $dbu / $dbu}] [expr {$spare_budget / $dbu / $dbu}] \
    [expr {100.0 * $spare_area_used / $free_area}] $extra]
puts [format "spares: farthest cell %s at %.0f um from a group centre" [lindex $cell_points $index 2] [expr {$worst / double($dbu)}]]
if {$worst > $spare_reach * $dbu} {
    error "spares: [lindex $cell_points $index 2] lies [expr {$worst / $dbu}] um from every group, more than $spare_reach um"
}
global_connect

# Write the list of spares
# Run after the first legalization; the spare check holds every later
# layout to these places.
proc write_spare_list {path} {
    global spare_groups block dbu
    set orients {R0 N MX FS R180 S MY FN R90 W MXR90 FW R270 E MYR90 FE}
    set kinds [dict create]
    foreach group $spare_groups {
        dict set kinds [lindex $group 0] [lrange $group 1 2]
    }
    set lines {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([a-z]+[0-9]*)_} [$inst getName] -> name]} continue
        lassign [dict get $kinds $name] kind zone
        lassign [$inst getLocation] x y
        lappend lines [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s" $name $kind $zone [$inst getName] \
            [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict get $orients [$inst getOrient]]]
    }
    set file [open $path w]
    puts $file "group\tkind\tzone\tcell\tmaster\tx\ty\torient"
    puts $file [join [lsort -dictionary $lines] \n]
    close $file
    puts "spares: [llength $lines] spare cells listed in $path"
}

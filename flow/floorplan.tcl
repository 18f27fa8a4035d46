# Floorplan

source [file join [file dirname [info script]] settings.tcl]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)

# Read the kit and the netlist
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $slow_lib_files {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design merbabu_tf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Snap a length to a grid
proc snap {value grid {mode round}} {
    set steps [expr {$value / $grid}]
    switch $mode {
        floor {set steps [expr {floor($steps + 1e-6)}]}
        ceil {set steps [expr {ceil($steps - 1e-6)}]}
        default {set steps [expr {round($steps)}]}
    }
    return [expr {round($steps * $grid * 1000) / 1000.0}]
}

# Find the lane and bank memories
set lane_srams [dict create]
set bank_srams [dict create]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $sram_lane} {
        if {![regexp $lane_name_pattern $name -> pair member]} {
            error "lane memory $name carries no lane number"
        }
        dict set lane_srams [expr {2 * $pair + $member}] $inst
    } elseif {$master eq $sram_bank} {
        if {![regexp $bank_name_pattern $name -> index]} {
            error "bank memory $name carries no bank number"
        }
        dict set bank_srams $index $inst
    } else {
        continue
    }
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set macro_area [expr {$macro_area + $width * $height}]
}
for {set i 0} {$i < 16} {incr i} {
    if {![dict exists $lane_srams $i]} {
        error "no memory of lane $i in the netlist"
    }
}
for {set k 0} {$k < 8} {incr k} {
    if {![dict exists $bank_srams $k]} {
        error "no memory of bank $k in the netlist"
    }
}
if {[dict size $lane_srams] != 16 || [dict size $bank_srams] != 8} {
    error "expected 16 lane and 8 bank memories, found [dict size $lane_srams] and [dict size $bank_srams]"
}
puts [format "floorplan: 24 memories, %.0f um2" $macro_area]

# Size the base outline
# The core is core_rows high, and the die is die_aspect times as wide as
# tall.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set mx $core_margin_x
set my $core_margin_y
set core_height [expr {round($core_rows * $row_height * 1000) / 1000.0}]
set base_die_height [expr {$core_height + 2 * $my}]
set core_width [snap [expr {$die_aspect * $base_die_height - 2 * $mx}] $site_width]
set die_width [expr {$core_width + 2 * $mx}]

# Cede the north strip in the revision
set strip_height [snap [expr {$strip_share * $base_die_height}] $row_height ceil]
set revision_top [expr {$base_die_height - $strip_height}]
if {$level eq "merbabu_tf_strip"} {
    set core_height [expr {$core_height - $strip_height}]
} elseif {$level ne "merbabu_tf"} {
    error "unknown level $level"
}
set die_height [expr {$core_height + 2 * $my}]
set core_x0 $mx
set core_y0 $my
set core_x1 [expr {$mx + $core_width}]
set core_y1 [expr {$my + $core_height}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f %.2f)" \
    $die_width $die_height $core_width $core_height $core_x0 $core_y0]
puts [format "floorplan: utilization %.1f%% of the core less macros" \
    [expr {100 * $std_cell_area_um2 / ($core_width * $core_height - $macro_area)}]]

# Make the tracks
# Metal1 to Metal5 share one grid on the cell pins, 0.48 um in x and
# 0.42 um in y. The kit's own pitches miss the pins and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
set_routing_layers -signal $signal_layers -clock $signal_layers

# Lay out the bands
# Bands run west to east beside the spine, each listed west to east. A
# band facing south has its macros in R0, one facing north in MX, because
# the memories have every signal pin on their south edge. Bands B to E
# are split by the corridor: the west group starts at the spine, the east
# group ends at the east core edge.
set bands {
    A south {{lane 0} {lane 1} {lane 2} {lane 3} {bank 2}} {}
    B north {{bank 0} {bank 1}} {{lane 4} {lane 5}}
    C south {{bank 3}} {{bank 4}}
    D north {{lane 6} {lane 7}} {{lane 8} {lane 9}}
    E south {{bank 6} {bank 7}} {{lane 10} {lane 11}}
    F north {{lane 12} {lane 13} {lane 14} {lane 15} {bank 5}} {}
}
set band_height [dict create]
set group_length [dict create]
set gap [expr {2 * $halo_other_sides}]
foreach {band facing west east} $bands {
    set tallest 0.0
    foreach side {west east} {
        set length 0.0
        foreach slot [set $side] {
            lassign $slot kind index
            set inst [dict get [set ${kind}_srams] $index]
            set master [$inst getMaster]
            set length [expr {$length + [$master getWidth] / double($dbu) + $gap}]
            set tallest [expr {max($tallest, [$master getHeight] / double($dbu))}]
        }
        dict set group_length $band $side [expr {max(0.0, $length - $gap)}]
    }
    dict set band_height $band $tallest
}

# Check that every band fits beside the spine
set west_start [expr {$core_x0 + $spine_width + $halo_other_sides}]
set corridor_x0 0.0
set corridor_x1 $core_x1
foreach {band facing west east} $bands {
    set west_end [expr {$west_start + [dict get $group_length $band west]}]
    if {$east eq {}} {
        if {$west_end > $core_x1} {
            error [format "band %s needs %.1f um east of the spine and has %.1f um" \
                $band [expr {$west_end - $west_start}] [expr {$core_x1 - $west_start}]]
        }
        continue
    }
    set east_start [expr {$core_x1 - [dict get $group_length $band east]}]
    set corridor_x0 [expr {max($corridor_x0, $west_end + $halo_other_sides)}]
    set corridor_x1 [expr {min($corridor_x1, $east_start - $halo_other_sides)}]
}
if {$corridor_x1 - $corridor_x0 < $corridor_width} {
    error [format "bands B to E leave a corridor of %.1f um, under %.1f um" \
        [expr {$corridor_x1 - $corridor_x0}] $corridor_width]
}
puts [format "floorplan: corridor through bands B to E from x %.1f to %.1f um" $corridor_x0 $corridor_x1]

# Share the height between the three channels
set stacked 0.0
foreach band {A B C D E F} {
    set stacked [expr {$stacked + [dict get $band_height $band]}]
}
set stacked [expr {$stacked + 4 * $halo_other_sides}]
set channel_height [dict create]
foreach channel {1 2 3} share $channel_shares {
    set height [expr {$share * ($core_height - $stacked)}]
    if {$height < $channel_min_height} {
        error [format "channel %d gets %.1f um, under %.1f um" $channel $height $channel_min_height]
    }
    dict set channel_height $channel $height
}

# Stack the bands from the north core edge down
# Each band's edge away from its channel is its reference: A hangs from the
# core edge, B and C back onto one line, D and E onto another, F stands on
# the south core edge.
set y $core_y1
set band_base [dict create]
dict set band_base A [expr {$y - [dict get $band_height A]}]
set y [expr {$y - [dict get $band_height A] - [dict get $channel_height 1]}]
set bc_line [expr {$y - [dict get $band_height B] - $halo_other_sides}]
dict set band_base B [expr {$bc_line + $halo_other_sides}]
dict set band_base C [expr {$bc_line - $halo_other_sides}]
set y [expr {$bc_line - $halo_other_sides - [dict get $band_height C] - [dict get $channel_height 2]}]
set de_line [expr {$y - [dict get $band_height D] - $halo_other_sides}]
dict set band_base D [expr {$de_line + $halo_other_sides}]
dict set band_base E [expr {$de_line - $halo_other_sides}]
dict set band_base F $core_y0

# Place the macros with their halos
set band_f_spans {}
foreach {band facing west east} $bands {
    set orient [expr {$facing eq "south" ? "R0" : "MX"}]
    foreach side {west east} {
        if {$side eq "west"} {
            set x $west_start
        } else {
            set x [expr {$core_x1 - [dict get $group_length $band east]}]
        }
        foreach slot [set $side] {
            lassign $slot kind index
            set inst [dict get [set ${kind}_srams] $index]
            set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
            set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
            switch $band {
                A {set y0 [expr {$core_y1 - $height}]}
                C - E {set y0 [expr {[dict get $band_base $band] - $height}]}
                default {set y0 [dict get $band_base $band]}
            }
            set x0 [snap $x $site_width floor]
            set y0 [snap $y0 $track_pitch_y floor]
            place_macro -macro_name [$inst getName] -location [list $x0 $y0] -orientation $orient -exact
            $inst setPlacementStatus FIRM

            set x1 [expr {$x0 + $width}]
            set y1 [expr {$y0 + $height}]
            set south [expr {$facing eq "south" ? $halo_pin_side : $halo_other_sides}]
            set north [expr {$facing eq "north" ? $halo_pin_side : $halo_other_sides}]
            set halo [lmap value [list \
                [expr {max($core_x0, $x0 - $halo_other_sides)}] [expr {max($core_y0, $y0 - $south)}] \
                [expr {min($core_x1, $x1 + $halo_other_sides)}] [expr {min($core_y1, $y1 + $north)}]] \
                {expr {round($value * $dbu)}}]
            odb::dbBlockage_create $block {*}$halo $inst
            if {$band eq "F"} {
                lappend band_f_spans [list $x0 $x1]
            }
            puts [format "floorplan: band %s %-5s %2d %s at (%.2f %.2f)" $band $kind $index $orient $x0 $y0]
            set x [expr {$x + $width + $gap}]
        }
    }
}
cut_rows -halo_width_x $halo_other_sides -halo_width_y $halo_other_sides

# Report the channels
set channel_2_bottom [expr {[dict get $band_base D] + [dict get $band_height D]}]
set channel_2_top [expr {[dict get $band_base C] - [dict get $band_height C]}]
puts [format "floorplan: channels %.1f, %.1f and %.1f um high, channel 2 from y %.1f to %.1f um" \
    {*}[dict values $channel_height] $channel_2_bottom $channel_2_top]

# Find the clock pin's place
# The clk pin stands below the opening of band F nearest to the corridor on
# its west side, and its wire runs north through the opening into channel 3,
# where the trunk of the tree starts (see the specification's clock tree).
set corridor_middle [expr {($corridor_x0 + $corridor_x1) / 2}]
set clock_pin_x ""
set spans [lsort -real -index 0 $band_f_spans]
foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
    set middle [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
    if {$middle < $corridor_middle} {
        set clock_pin_x [snap $middle $track_pitch_x]
    }
}
if {$clock_pin_x eq ""} {
    error "band F has no opening west of the corridor"
}
puts [format "floorplan: clk pin at x %.2f um, below an opening of band F" $clock_pin_x]

# List the ports of an interface in order
proc interface_ports {block names} {
    set ports {}
    foreach name $names {
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^${name}(\\\[(\[0-9\]+)\\\])?\$" [$bterm getName] -> - bit]} {
                lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
            }
        }
        if {$bits eq {}} {
            error "no port $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ports [lindex $bit 1]
        }
    }
    return $ports
}

# Place the pins
# Every coordinate comes from the base outline, so the west, east and south
# pins and the north pins' x positions are the same at both levels. Hits
# and candidates are centred at half the revision's height.
set pin_middle [snap [expr {$revision_top / 2.0}] $track_pitch_y]
set interfaces [list \
    west [interface_ports $block {hit_valid hit_data hit_ready}] \
    east [interface_ports $block {cand_valid cand_data}] \
    north [interface_ports $block {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize
        ahb_hburst ahb_hprot ahb_hmastlock ahb_hready ahb_hwdata ahb_hrdata
        ahb_hreadyout ahb_hresp}] \
    south [interface_ports $block {clk hclk rst_n hresetn test_mode scan_en scan_in scan_out}]]
set placed 0
foreach {edge ports} $interfaces {
    set count [llength $ports]
    switch $edge {
        west - east {
            set layer $pin_layer_horizontal
            set pitch $pin_pitch_horizontal
            set x [expr {$edge eq "west" ? 0 : $die_width}]
            set start [snap [expr {$pin_middle + ($count - 1) * $pitch / 2.0}] $track_pitch_y]
        }
        north - south {
            set layer $pin_layer_vertical
            set pitch $pin_pitch_vertical
            set y [expr {$edge eq "south" ? 0 : $die_height}]
            set start [snap [expr {$core_x0 + $pitch}] $track_pitch_x]
        }
    }
    set i 0
    foreach port $ports {
        if {$edge eq "west" || $edge eq "east"} {
            set y [expr {$start - $i * $pitch}]
        } else {
            set x [expr {$start + $i * $pitch}]
        }
        if {$port eq "clk"} {
            place_pin -pin_name $port -layer $layer -location [list $clock_pin_x $y] -force_to_die_boundary
        } else {
            place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        }
        incr i
    }
    incr placed $count
    puts [format "floorplan: %d pins on the %s edge" $count $edge]
}
if {$placed != [llength [$block getBTerms]]} {
    error "placed $placed pins of [llength [$block getBTerms]] ports"
}

# Save the floorplan
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def

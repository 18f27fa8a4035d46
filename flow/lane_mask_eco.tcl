# Lane-mask ECO on a routed level

source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(OUT_DIR)

# Read the start level and both corners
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
set db [ord::get_db]
set units [$block getDefUnits]

# Open the global routes, which then follow each edit
foreach {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# Lock every start cell
# The repairs legalize their buffers by moving neighbours unless these are
# locked, so the start cells stay locked until the database is written.
set start_cells [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [dict size $start_cells] cells in the start database, [llength $locked] locked"
proc report_moved {step} {
    set moved 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] ne [$inst getLocation]} {
            incr moved
        }
    }
    puts "eco: $moved start cells moved after $step"
}

# Find registers by name
# Synthesis suffixes each flip-flop's name with its kind, such as $_DFF_PP0_,
# and the database escapes the brackets of a flat name.
proc escaped {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] -> base]} {
        dict set registers $base $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name in the start database"
    }
    return [dict get $::registers $name]
}
proc location_of {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $::units}] [expr {double($y) / $::units}]]
}

# Collect the free runs of each row
# The fill marks the free sites. Runs of abutting fillers are merged, and
# each new cell takes the nearest run that fits it, so a flip-flop is not
# pushed far away by the legalizer where only narrow gaps lie near its load.
set start_fill {}
set runs [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        lappend start_fill [list [$inst getName] [$master getName] [list $x $y] [$inst getOrient]]
        dict lappend runs $y [list $x [expr {$x + [$master getWidth]}] [$inst getOrient]]
    }
}
dict for {y row} $runs {
    set merged {}
    foreach run [lsort -integer -index 0 $row] {
        lassign $run x0 x1 orient
        if {[llength $merged] > 0 && [lindex $merged end 1] == $x0} {
            lset merged end 1 $x1
        } else {
            lappend merged [list $x0 $x1 $orient]
        }
    }
    dict set runs $y $merged
}
set row_height [[$db findMaster sg13g2_fill_1] getHeight]
set search_rows 80

# Put a cell into the nearest free run that fits it
proc place_in_gap {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best ""
    for {set step 0} {$step <= $::search_rows} {incr step} {
        foreach row_y [lsort -unique [list [expr {$y - $step * $::row_height}] [expr {$y + $step * $::row_height}]]] {
            set row_y [expr {$row_y - (($row_y - [lindex [dict keys $::runs] 0]) % $::row_height)}]
            if {![dict exists $::runs $row_y]} continue
            set index 0
            foreach run [dict get $::runs $row_y] {
                lassign $run x0 x1 orient
                if {$x1 - $x0 >= $width} {
                    set place [expr {min(max($x, $x0), $x1 - $width)}]
                    set place [expr {$x0 + (($place - $x0) / 480) * 480}]
                    set cost [expr {abs($place - $x) + abs($row_y - $y)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $row_y $index $place $orient]
                    }
                }
                incr index
            }
        }
        if {$best ne "" && [lindex $best 0] < $step * $::row_height} break
    }
    if {$best eq ""} {
        error "eco: no free run fits [$inst getName] near $x $y"
    }
    lassign $best cost row_y index place orient
    $inst setOrient $orient
    $inst setLocation $place $row_y
    $inst setPlacementStatus PLACED

    # Take the cell's sites out of the run
    set row [dict get $::runs $row_y]
    lassign [lindex $row $index] x0 x1 orient
    set pieces {}
    if {$place > $x0} {
        lappend pieces [list $x0 $place $orient]
    }
    if {$place + $width < $x1} {
        lappend pieces [list [expr {$place + $width}] $x1 $orient]
    }
    dict set ::runs $row_y [lreplace $row $index $index {*}$pieces]
}

# Make a cell with its input nets and a new output net
set added {}
proc new_cell {master name point inputs output} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot make $name ($master)"
    }
    lassign $point x y
    place_in_gap $inst [expr {round($x * $::units)}] [expr {round($y * $::units)}]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set net ""
    if {$output ne ""} {
        set net [odb::dbNet_create $::block $output]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
    }
    lappend ::added [list $name $master]
    return $net
}

# Tap each start net that the patch reads
# The net gets a buffer beside its driver, and the new loads hang on the
# buffer's net, which the repairs below may buffer further. Start nets are
# never repaired, and a load wired straight onto one, or a tap beside its
# far end, cost a read path of the revision 0.3 ns.
set taps [dict create]
set fanout_limit 8
proc tap {net} {
    set name [$net getName]
    if {[dict exists $::taps $name]} {
        return [dict get $::taps $name]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "eco: the start net $name has no driver"
    }
    if {[llength [$net getITerms]] > $::fanout_limit} {
        error "eco: the start net $name has no room for a tap under the fanout limit"
    }
    set index [dict size $::taps]
    set tapped [new_cell sg13g2_buf_2 eco_mask_tap_$index [location_of [$driver getInst]] [list A $net] eco_mask_tap_${index}_y]
    dict set ::taps $name $tapped
    return $tapped
}
proc output_of {name {point ""}} {
    if {$point eq ""} {
        set point $::word_point
    }
    set inst [register $name]
    set net [tap [[$inst findITerm Q] getNet]]

    # Invert a register that resets to 1 on a cell that only resets
    # Synthesis then keeps the register's complement and inverts it at both
    # ends. A cell with a set pin holds the register itself.
    set resets_to_one [regexp {\$_DFFE?_[NP][NP]1[NP]?_$} [$inst getName]]
    set has_set [expr {[$inst findITerm SET_B] ne "NULL"}]
    if {$resets_to_one && !$has_set && [$inst findITerm RESET_B] eq "NULL"} {
        error "eco: cannot tell the polarity of $name on [[$inst getMaster] getName]"
    }
    if {$resets_to_one && !$has_set} {
        set index [incr ::inverted]
        set net [new_cell sg13g2_inv_1 eco_mask_value_$index $point [list A $net] eco_mask_value_${index}_y]
    }
    return $net
}
set inverted 0

# Put a gate in front of a register's D pin
# The gate takes the old D net on one input, so the start logic stays as it is.
set rewired {}
proc gate_before_d {register_name master name old_pin inputs} {
    set inst [register $register_name]
    set d [$inst findITerm D]
    set old [$d getNet]
    $d disconnect
    set net [new_cell $master $name [location_of $inst] [concat [list $old_pin $old] $inputs] ${name}_y]
    $d connect $net
    lappend ::rewired "[$inst getName]/D"
    return $net
}

# Read the cut points
# Each is a net of the start netlist that carries a term of the patch.
set cut_points [dict create]
set table [open $::env(CUT_POINTS)]
while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line \t] term net polarity
    dict set cut_points $term [list $net $polarity]
}
close $table

# Place the mask word beside the threshold register's clock gate
# The word takes that gate's clock leaf, reset and scan enable, so it sits
# where the register file's tree already runs. From there its bits reach the
# read term, the lanes in both channels and the peak finder as data.
set threshold_gate [$block findInst u_csr.u_threshold_clock_gate.u_cell]
if {$threshold_gate eq "NULL"} {
    error "eco: no clock gate of the threshold register"
}
set word_point [location_of $threshold_gate]
set clock_leaf [[$threshold_gate findITerm CLK] getNet]
lassign [location_of [[$clock_leaf getFirstOutput] getInst]] leaf_x leaf_y
set leaf_distance [expr {abs($leaf_x - [lindex $word_point 0]) + abs($leaf_y - [lindex $word_point 1])}]
if {$leaf_distance > 100.0} {
    error "eco: the word would lie [format %.0f $leaf_distance] um from its clock leaf's driver"
}
# Take the reset and scan enable from register-file nets with room for a tap
# Both reach the register file through buffer trees whose nets are often at
# the fanout limit, so the nearest net of each with a load to spare is used.
proc spare_net {pin} {
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match u_csr.* [$inst getName]] || ![dict exists $::start_cells [$inst getName]]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] > $::fanout_limit} continue
        lassign [location_of [$driver getInst]] x y
        set distance [expr {abs($x - [lindex $::word_point 0]) + abs($y - [lindex $::word_point 1])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "eco: no register-file net on $pin has room for a tap"
    }
    return [lindex $best 1]
}
set scan_enable [tap [spare_net SCE]]
set reset [tap [spare_net RESET_B]]
puts "eco: mask word near $word_point, clock from [$clock_leaf getName], reset from [$reset getName]"

# Decode the address beside its registers
set sum_x 0.0
set sum_y 0.0
for {set bit 0} {$bit < 16} {incr bit} {
    lassign [location_of [register u_bridge.req_addr\[$bit\]]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set address_point [list [expr {$sum_x / 16}] [expr {$sum_y / 16}]]
set address {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend address [output_of u_bridge.req_addr\[$bit\] $address_point]
}
set upper_a [new_cell sg13g2_nor4_1 eco_mask_address_upper_a $address_point \
    [list A [lindex $address 15] B [lindex $address 14] C [lindex $address 13] D [lindex $address 12]] eco_mask_address_upper_a_y]
set upper_b [new_cell sg13g2_nor4_1 eco_mask_address_upper_b $address_point \
    [list A [lindex $address 11] B [lindex $address 10] C [lindex $address 9] D [lindex $address 8]] eco_mask_address_upper_b_y]
set upper_c [new_cell sg13g2_nor2_1 eco_mask_address_upper_c $address_point \
    [list A [lindex $address 7] B [lindex $address 6]] eco_mask_address_upper_c_y]
set lower_zero [new_cell sg13g2_nor4_1 eco_mask_address_lower_zero $address_point \
    [list A [lindex $address 3] B [lindex $address 2] C [lindex $address 1] D [lindex $address 0]] eco_mask_address_lower_zero_y]
set lower [new_cell sg13g2_and3_1 eco_mask_address_lower $address_point \
    [list A [lindex $address 5] B [lindex $address 4] C $lower_zero] eco_mask_address_lower_y]
set select [new_cell sg13g2_and4_1 eco_mask_select $address_point \
    [list A $upper_a B $upper_b C $upper_c D $lower] eco_mask_select_y]

# Tell an empty engine with no event in a slot
set slot_inputs {}
foreach term {slot_busy_0 slot_busy_1 slot_busy_2 slot_busy_3} pin {A B C D} {
    lassign [dict get $cut_points $term] name polarity
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name for $term"
    }
    set net [tap $net]
    if {$polarity eq "inverted"} {
        set net [new_cell sg13g2_inv_1 eco_mask_${term}_true $word_point [list A $net] eco_mask_${term}_true_y]
    }
    lappend slot_inputs $pin $net
}
set slots_empty [new_cell sg13g2_nor4_1 eco_mask_slots_empty $word_point $slot_inputs eco_mask_slots_empty_y]
set stopped_idle [new_cell sg13g2_nor2b_1 eco_mask_stopped_idle $word_point \
    [list A [output_of u_csr.run] B_N [output_of idle]] eco_mask_stopped_idle_y]
set mask_free [new_cell sg13g2_and2_1 eco_mask_free $word_point \
    [list A $stopped_idle B $slots_empty] eco_mask_free_y]

# Enable the word's clock gate on a taken write, and in reset
set request_write [output_of u_bridge.req_write]
set write_request [new_cell sg13g2_and3_1 eco_mask_write_request $word_point \
    [list A [output_of u_bridge.req_valid] B $request_write C $select] eco_mask_write_request_y]
set write_taken [new_cell sg13g2_and2_1 eco_mask_write_taken $word_point \
    [list A $write_request B $mask_free] eco_mask_write_taken_y]
set gate_enable [new_cell sg13g2_nand2b_1 eco_mask_gate_enable $word_point \
    [list A_N $write_taken B $reset] eco_mask_gate_enable_y]

# Clock the word from the register file's leaf
# The gate drives one root buffer beside it, and the root drives four leaf
# buffers, each placed at the middle of four flip-flops that lie together.
# The word's flip-flops land in whatever free runs lie near the gate, over
# up to 190 um, and in the first release build two leaves of eight beside
# the gate drove 65 fF of wire and pins at 160 ps of slew, over the clock
# network's 150 ps, while the gate itself reached 138 ps at two leaf loads.
set mask_scan_enable [new_cell sg13g2_buf_2 eco_mask_scan_enable $word_point [list A $scan_enable] eco_mask_scan_enable_y]
set mask_reset [new_cell sg13g2_buf_2 eco_mask_reset $word_point [list A $reset] eco_mask_reset_y]
set gated [new_cell sg13g2_slgcp_1 u_csr.u_mask_clock_gate.u_cell $word_point \
    [list CLK $clock_leaf GATE $gate_enable SCE $mask_scan_enable] eco_mask_gated_clock_y]
set clock_root [new_cell sg13g2_buf_4 eco_mask_clock_root \
    [location_of [$block findInst u_csr.u_mask_clock_gate.u_cell]] [list A $gated] eco_mask_clock_root_y]

# Build the word
set mask {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend mask [new_cell sg13g2_sdfrbpq_1 [escaped u_csr.lane_mask\[$bit\]\$_DFF_PP0_] $word_point \
        [list D [output_of u_bridge.req_wdata\[$bit\]] RESET_B $mask_reset SCE $mask_scan_enable] \
        [escaped u_csr.lane_mask\[$bit\]]]
}

# Group the flip-flops by place, four to a leaf
# The word is split into a south and a north half by y, and each half into
# a west and an east quarter by x.
set flops {}
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [$block findInst [escaped u_csr.lane_mask\[$bit\]\$_DFF_PP0_]]
    lappend flops [concat [list $flop] [location_of $flop]]
}
set groups {}
foreach half [list [lrange [lsort -real -index 2 $flops] 0 7] [lrange [lsort -real -index 2 $flops] 8 15]] {
    set half [lsort -real -index 1 $half]
    lappend groups [lrange $half 0 3] [lrange $half 4 7]
}
set leaf 0
foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
        lassign $entry flop x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set leaf_net [new_cell sg13g2_buf_4 eco_mask_clock_leaf_$leaf [list [expr {$sum_x / 4}] [expr {$sum_y / 4}]] \
        [list A $clock_root] eco_mask_clock_leaf_${leaf}_y]
    foreach entry $group {
        [[lindex $entry 0] findITerm CLK] connect $leaf_net
    }
    puts "eco: clock leaf $leaf drives [join [lmap entry $group {[lindex $entry 0] getName}] {, }]"
    incr leaf
}

# Splice the word into the nearest chain
# It goes after the chained flip-flop nearest to the word, so the shift path
# stays within the register file's region.
set chain_order {}
set table [open $::env(SCAN_ORDER)]
gets $table
while {[gets $table line] >= 0} {
    lappend chain_order [split $line \t]
}
close $table
set best ""
foreach entry $chain_order {
    lassign $entry chain position name
    set next [lsearch -inline -index 1 [lsearch -all -inline -index 0 $chain_order $chain] [expr {$position + 1}]]
    if {$next eq "" || ![string match u_csr.* $name]} continue
    lassign [location_of [$block findInst [escaped $name]]] x y
    set distance [expr {abs($x - [lindex $word_point 0]) + abs($y - [lindex $word_point 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $position $name [lindex $next 2]]
    }
}
lassign $best distance splice_chain splice_position splice_after splice_before
set before_scan [[$block findInst [escaped $splice_before]] findITerm SCD]
set scan_in [$before_scan getNet]
$before_scan disconnect
lappend rewired "$splice_before/SCD"

# Buffer the shift path into the word
# The start's shift net is left alone, so the new shift path gets a net of
# its own that hold repair may pad.
set scan_in [new_cell sg13g2_buf_1 eco_mask_scan_in $word_point [list A $scan_in] eco_mask_scan_in_y]
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [$block findInst [escaped u_csr.lane_mask\[$bit\]\$_DFF_PP0_]]
    [$flop findITerm SCD] connect $scan_in
    set scan_in [lindex $mask $bit]
}
$before_scan connect $scan_in
puts "eco: chain $splice_chain takes the word after $splice_after (position $splice_position), before $splice_before"

# Write the new chain tables
set table [open $out_dir/scan_chains_order.txt w]
puts $table "chain\tposition\tflip-flop"
foreach entry $chain_order {
    lassign $entry chain position name
    if {$chain == $splice_chain && $position > $splice_position} {
        incr position 16
    }
    puts $table "$chain\t$position\t$name"
    if {$chain == $splice_chain && $position == $splice_position} {
        for {set bit 0} {$bit < 16} {incr bit} {
            puts $table "$chain\t[expr {$position + 1 + $bit}]\tu_csr.lane_mask\[$bit\]\$_DFF_PP0_"
        }
    }
}
close $table
set summary [open $::env(SCAN_CHAINS)]
set table [open $out_dir/scan_chains.txt w]
puts $table [gets $summary]
while {[gets $summary line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] == $splice_chain} {
        lset fields 2 [expr {[lindex $fields 2] + 16}]
    }
    puts $table [join $fields \t]
}
close $summary
close $table

# Answer reads of the word
# A read of the mask address is an error in the start netlist, whose read
# data are then 0, so each of the low 16 bits gains an OR term.
set wait_zero [new_cell sg13g2_nor2_1 eco_mask_wait_zero $word_point \
    [list A [output_of u_csr.wait_count\[0\]] B [output_of u_csr.wait_count\[1\]]] eco_mask_wait_zero_y]
set not_ready [new_cell sg13g2_nand2_1 eco_mask_not_ready $word_point \
    [list A [output_of u_csr.intercept_waiting] B $wait_zero] eco_mask_not_ready_y]
set mask_response [new_cell sg13g2_and2_1 eco_mask_response $word_point \
    [list A $select B $not_ready] eco_mask_response_y]
set mask_read [new_cell sg13g2_nor2b_1 eco_mask_read $word_point \
    [list A $request_write B_N $mask_response] eco_mask_read_y]
for {set bit 0} {$bit < 16} {incr bit} {
    gate_before_d u_csr.resp_rdata\[$bit\] sg13g2_a21o_1 eco_mask_read_data_$bit B1 \
        [list A1 $mask_read A2 [lindex $mask $bit]]
}

# Clear the error of a taken mask access
# Only a write that finds the engine busy or a slot holding an event keeps it.
set refused [new_cell sg13g2_nor2b_1 eco_mask_refused $word_point \
    [list A $mask_free B_N $request_write] eco_mask_refused_y]
set served [new_cell sg13g2_nor2b_1 eco_mask_served $word_point \
    [list A $refused B_N $mask_response] eco_mask_served_y]
gate_before_d u_csr.resp_error sg13g2_nor2b_1 eco_mask_error B_N [list A $served]

# Silence masked lanes at the scale factor (L7)
# The factor register feeds the scale multiply, ahead of the accumulate
# stage, so the bank's one-cycle loop gains no gate.
for {set lane 0} {$lane < 16} {incr lane} {
    set prefix g_pair\[[expr {$lane / 2}]\].g_lane\[[expr {$lane % 2}]\].u_lane
    for {set bit 0} {$bit < 8} {incr bit} {
        gate_before_d $prefix.factor\[$bit\] sg13g2_nor2b_1 eco_mask_lane_${lane}_factor_$bit B_N \
            [list A [lindex $mask $lane]]
    }
}

# Drop peaks whose window holds a masked row
# Rows 2l and 2l+1 belong to lane l, so rows 2l-1 and 2l see lanes l-1 and
# l, and rows 0 and 31 see one lane only.
for {set row 0} {$row < 32} {incr row} {
    set lanes [lsort -integer -unique [list [expr {max(0, $row - 1) / 2}] [expr {$row / 2}] [expr {min(31, $row + 1) / 2}]]]
    set peak [register u_finder.peaks\[$row\]]
    if {[llength $lanes] == 1} {
        set suppress [lindex $mask [lindex $lanes 0]]
    } else {
        set name eco_mask_rows_[lindex $lanes 0]_[lindex $lanes 1]
        set suppress [$block findNet ${name}_y]
        if {$suppress eq "NULL"} {
            set suppress [new_cell sg13g2_or2_1 $name [location_of $peak] \
                [list A [lindex $mask [lindex $lanes 0]] B [lindex $mask [lindex $lanes 1]]] ${name}_y]
        }
    }
    gate_before_d u_finder.peaks\[$row\] sg13g2_nor2b_1 eco_mask_peak_$row B_N [list A $suppress]
}
puts "eco: [llength $added] cells added, [llength $rewired] start pins rewired"

# Join the new cells' supplies
global_connect

# Legalize the new cells with every start cell locked
# The fill gives way where a new cell lands: it is taken out, the new cells
# are legalized, and each filler that no new cell overlaps goes back under
# its own name and place.
proc legalize_new_cells {} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            odb::dbInst_destroy $inst
        }
    }
    detailed_placement

    # Put back the fill that no new cell overlaps
    set boxes {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set given_way {}
    foreach entry $::start_fill {
        lassign $entry name master location orient
        set cell [$::db findMaster $master]
        lassign $location x y
        set x1 [expr {$x + [$cell getWidth]}]
        set y1 [expr {$y + [$cell getHeight]}]
        set overlap 0
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
                set overlap 1
                break
            }
        }
        if {$overlap} {
            lappend given_way $name
            continue
        }
        set inst [odb::dbInst_create $::block $cell $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $given_way
}
set given_way [legalize_new_cells]
puts "eco: [llength $given_way] fillers gave way to new cells"
report_moved legalization

# Buffer and repair only the new nets
# Every start cell and net is left as it is, so the repairs reach only what
# the patch added: the long mask nets get buffers, and the word's reset and
# scan enable are split to the fanout limit.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![string match eco_mask_* [$net getName]] && ![string match u_csr.lane_mask* [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

# Hold the taps and the word's clock cells and nets too
# The repairs would otherwise take a tap out and hang its loads on the start
# net again, and buffer the word's clock as data.
foreach inst [$block getInsts] {
    if {[string match eco_mask_tap_* [$inst getName]] || [string match eco_mask_clock_* [$inst getName]]
        || [$inst getName] eq "u_csr.u_mask_clock_gate.u_cell"} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {[string match eco_mask_gated_clock_y [$net getName]] || [string match eco_mask_clock_*_y [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
puts "eco: [llength $held] start cells and nets, and the taps, left as they are"
# Repair with wide margins, because the new nets are routed round the start's
# routes and came out up to 17% over the slew limit with the release's margins
set patch_slew_margin 20
set patch_cap_margin 20
estimate_parasitics -placement
repair_design -slew_margin $patch_slew_margin -cap_margin $patch_cap_margin {*}$repair_tool_options

# Repair the new paths' timing
# The slew repair alone strings small buffers along a mask net, and a mask
# path across the revision then missed setup by 2 ns; timing repair sizes
# and buffers the new nets for delay.
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
report_moved repair

# Put each repair cell into free sites at the middle of its pins
# The repairs place their buffers on estimated routes, and a few landed
# hundreds of um from their nets; two passes let chains follow their ends.
proc middle_of_pins {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lassign [[$other getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs] == 0} {
        return ""
    }
    return [list [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}] [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]]
}
set repair_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && ![string match eco_mask_* $name] && ![string match u_csr.* [string map {\\ ""} $name]]
        && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend repair_cells $inst
    }
}
foreach pass {1 2} {
    foreach inst $repair_cells {
        set point [middle_of_pins $inst]
        if {$point ne ""} {
            place_in_gap $inst {*}$point
        }
    }
}
puts "eco: [llength $repair_cells] repair cells put at the middle of their pins"

# Repair slew and capacitance again after the moves
# A move can leave a small driver with a long net: in a trial of the
# revision an sg13g2_inv_1 drove 410 um to the next repair cell at 1.16 ns of
# slew (limit 1 ns). The start stays held, so this pass sizes or buffers only
# the new nets.
estimate_parasitics -placement
repair_design -slew_margin $patch_slew_margin -cap_margin $patch_cap_margin {*}$repair_tool_options
report_moved "the repair after the moves"

# Free them again, so that the database keeps no marks of the ECO
# The supply nets were never held, since a held net takes no global connection.
foreach object $held {
    $object setDoNotTouch 0
}
set given_way [legalize_new_cells]
report_moved "the second legalization"

# Route the changed nets again
# A start net whose pins changed loses its wires, and the new nets have
# none, so the incremental global route and the detailed router take only
# these.
set changed_nets [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
foreach pin $rewired {
    regexp {^(.*)/([^/]+)$} $pin -> name pin_name
    set net [[[$block findInst $name] findITerm $pin_name] getNet]
    dict set changed_nets [$net getName] $net
}
set rerouted 0
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $changed_nets] nets changed, $rerouted of them lose their start wires"
global_route -end_incremental
repair_antennas $antenna_cell
filler_placement -prefix eco_mask_fill_ $fill_cells
check_placement
report_moved "global routing"
write_db $out_dir/patch.odb

# Route in detail
detailed_route -output_drc $out_dir/drc.rpt
global_connect
report_moved "detailed routing"
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Write the patch's report
# A new cell joins the clock tree when it has a clock pin, or drives a clock
# pin directly or through new buffers, as the word's root buffer does.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set next [$load getInst]
            if {[[$load getMTerm] getName] eq "CLK"} {
                return 1
            }
            if {$next ne $inst && ![dict exists $::start_cells [$next getName]]
                && [$next findITerm CLK] eq "NULL" && [$next findITerm GCLK] eq "NULL" && [drives_clock $next]} {
                return 1
            }
        }
    }
    return 0
}
proc on_tree {inst} {
    if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} {
        return 1
    }
    return [drives_clock $inst]
}
set table [open $out_dir/patch.tsv w]
puts $table "change\tname\tcell\ttree"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        set kind [expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? "fill" : "added"}]
        puts $table "$kind\t[string map {\\ ""} $name]\t[[$inst getMaster] getName]\t[expr {[on_tree $inst] ? "yes" : "no"}]"
    }
}
foreach name $given_way {
    puts $table "fill_removed\t$name\t\tno"
}
foreach inst_name [dict keys $start_cells] {
    if {[$block findInst $inst_name] eq "NULL" && $inst_name ni $given_way} {
        puts $table "removed\t[string map {\\ ""} $inst_name]\t\tno"
    }
}
foreach pin $rewired {
    puts $table "rewired\t$pin\t\tno"
}
close $table
puts "eco: patch report in $out_dir/patch.tsv"

# Write the final database
set name $::env(LEVEL)
write_db $out_dir/$name.odb
write_def $out_dir/$name.def
write_verilog $out_dir/$name.v

# Time each corner alone on extracted routes
# The routes are extracted and each corner is read at sign-off's scale of
# capacitance, in sessions of their own, as in the release's ECO.
set flow_dir [file dirname [info script]]
set ::env(EXTRACT_DEF) $out_dir/$name.def
set ::env(EXTRACT_SPEF) $out_dir/$name.spef
exec openroad -exit -no_splash -threads 4 $flow_dir/extract.tcl > $out_dir/extract.log 2>@1
dict for {corner scale} $corner_cap_scale {
    exec sed "1,20s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $out_dir/$name.spef > $out_dir/$name.$corner.spef
    set ::env(TIMING_CORNER) $corner
    set ::env(TIMING_DEF) $out_dir/$name.def
    set ::env(TIMING_SPEF) $out_dir/$name.$corner.spef
    set ::env(TIMING_TABLE) $out_dir/$name.$corner.endpoints.tsv
    set ::env(TIMING_REFERENCES) $out_dir/$name.$corner.references
    exec openroad -exit -no_splash -threads 4 $flow_dir/corner_timing.tcl > $out_dir/$corner.timing.log 2>@1
    set check [expr {$corner eq "slow" ? "max" : "min"}]
    if {![regexp -line "^worst slack $check (\\S+)" [read [open $out_dir/$corner.timing.log]] -> slack]} {
        error "eco: no worst slack in $out_dir/$corner.timing.log"
    }
    puts "eco: $corner corner alone, worst [expr {$check eq "max" ? "setup" : "hold"}] slack $slack ns"
    puts "worst slack $check $slack"
}
file delete $out_dir/$name.spef

# Stop on a slew or capacitance miss at the slow corner
# Sign-off's electrical check reads the same limits on its own extraction.
set ::env(TIMING_SPEF) $out_dir/$name.slow.spef
exec openroad -exit -no_splash -threads 4 $flow_dir/eco_electrical.tcl > $out_dir/electrical.log 2>@1
set electrical [read [open $out_dir/electrical.log]]
if {![regexp -line {^eco_electrical: (\d+) violations$} $electrical -> violations]} {
    error "eco: no violation count in $out_dir/electrical.log"
}
puts "eco: $violations slew or capacitance misses at the slow corner"
if {$violations > 0} {
    error "eco: $violations slew or capacitance misses at the slow corner (see $out_dir/electrical.log)"
}

# Keep setup from the slow corner and hold from the fast one
set endpoints [open $out_dir/endpoint_slacks.tsv w]
puts $endpoints "corner\tcheck\tendpoint\tslack_ns"
dict for {corner scale} $corner_cap_scale {
    set table [open $out_dir/$name.$corner.endpoints.tsv]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line \t] row_corner row_check
        if {($corner eq "slow") == ($row_check eq "setup")} {
            puts $endpoints $line
        }
    }
    close $table
}
close $endpoints

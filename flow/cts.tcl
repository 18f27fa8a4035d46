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

# Tap the memories' clocks ahead of their registers
# Each memory clock pin moves up its own gated tree to the buffer output
# that arrives nearest to sram_clock_lead earlier and has room for another
# load. The clock gate's own output is left alone, because its weak driver
# would slow the whole branch. The read path gains the lead, and the
# memories' input hold needs as much less padding.
set block [ord::get_db_block]
estimate_parasitics -placement
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $sram_lane $sram_bank]} {
        lappend srams $inst
    }
}
foreach inst $srams {
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set leaf [$iterm getNet]
        set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
        set target [expr {$arrival - $sram_clock_lead}]

        # Climb through the tree's buffers
        set tap $leaf
        set best_error $sram_clock_lead
        set net $leaf
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} break
            set net [[[$driver getInst] findITerm A] getNet]
            set upstream [$net getFirstOutput]
            if {$upstream eq "NULL" || [[[$upstream getInst] getMaster] getName] ni $clock_buffers} break
            if {[llength [$net getITerms]] > $clock_cluster_size} continue
            set source [get_pins [[$upstream getInst] getName]/[[$upstream getMTerm] getName]]
            set error [expr {abs([get_property $source arrival_max_rise] - $target)}]
            if {$error < $best_error} {
                set tap $net
                set best_error $error
            }
        }
        if {$tap eq $leaf} continue
        $iterm disconnect
        $iterm connect $tap

        # Remove a leaf buffer that drives nothing now
        if {[llength [$leaf getITerms]] == 1} {
            set orphan [[$leaf getFirstOutput] getInst]
            foreach buffer_pin [$orphan getITerms] {
                $buffer_pin disconnect
            }
            odb::dbInst_destroy $orphan
            odb::dbNet_destroy $leaf
        }
        puts [format "cts: %s/%s taps %s, %.2f ns ahead" [$inst getName] $pin [$tap getName] \
            [expr {$arrival - [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]}]]
    }
}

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

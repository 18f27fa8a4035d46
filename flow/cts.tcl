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
    -sink_clustering_size $clock_cluster_size {*}$tree_tool_options
report_clock_skew

# Time the ports against the built tree
# The constraints count port delays from the mean clock arrival at the
# registers once the tree is there.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Repair setup, then hold at the fast corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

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

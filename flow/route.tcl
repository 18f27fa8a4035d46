# Routing

source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(OUT_DIR)

# Read the tree and both corners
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

# Route globally
# Metal2 and Metal3 give up more capacity than the layers above, because
# crowding them slows the detailed router most. Metal2 keeps more than is
# usual here, since vertical wires can cross the bands only in the spine
# and the corridor.
foreach {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $out_dir/congestion.rpt

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_slews.tcl]
repair_clock_slews $clock_slew_aim $clock_slew_limit
global_connect

# Route the mended clock nets before the repairs time them
# A clock net changed by the mending has no wires until it is routed again,
# so its branch would read early and the hold repair would pad paths that
# the routes then show were met.
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$repair_tool_options
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental

# Repair antennas
repair_antennas $antenna_cell
check_antennas

# Fill the rows
# Fill goes in before detailed routing, and without decap cells, which
# break the Metal1 spacing rule.
filler_placement $fill_cells
check_placement

# Route in detail
detailed_route -output_drc $out_dir/drc.rpt
if {[file exists $out_dir/drc.rpt] && [file size $out_dir/drc.rpt] > 0} {
    error "route: the router left violations in $out_dir/drc.rpt"
}
if {[check_antennas] > 0} {
    error "route: antenna violations are left"
}

# Save the routes before extraction, which drops the router's patches
write_db $out_dir/route.odb
write_def $out_dir/route.def

# Report both corners on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/route.spef
read_spef $out_dir/route.spef
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out_dir/hold.rpt
foreach clock {clk hclk} {
    puts "route: worst path on $clock"
    report_checks -path_delay max -path_group $clock -digits 3
}

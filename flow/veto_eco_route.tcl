# Edge-veto ECO: route the changed nets

source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(OUT_DIR)

# Read the scratch layout
# Every unchanged net stands in it as a fixed special net, so the router
# takes its wires as obstacles and routes the changed nets alone.
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(SCRATCH_DEF)

# Route in Metal1 to Metal5 only
set_routing_layers -signal Metal1-Metal5
foreach {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $out_dir/drc.rpt
if {[file exists $out_dir/drc.rpt] && [file size $out_dir/drc.rpt] > 0} {
    error "veto_eco: the router left violations in $out_dir/drc.rpt"
}

# Check antennas on the new wires
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "veto_eco: $antennas antenna violations on the routed nets"
write_def $out_dir/routed_scratch.def
if {$antennas > 0} {
    error "veto_eco: antenna violations on the routed nets, see $out_dir/antenna.rpt"
}

# Merbabu-TF synthesis

# Take the output folder, lane count and threads from the command line
set out_dir [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/synth"}]
set lanes [expr {[llength $argv] > 1 ? [lindex $argv 1] : 16}]
set threads [expr {[llength $argv] > 2 ? [lindex $argv 2] : 8}]
set top merbabu_tf
file mkdir $out_dir
set_thread_count $threads
puts "synth: $top, LANES=$lanes, $threads threads, into $out_dir"

# Read the slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Read wires and cell sizes
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Bar cells
# Scan flip-flops come in at the floorplan, delay cells with hold repair.
# Clock gates are only those that the RTL instantiates.
# sg13g2_dfrbp_2 is barred as in the kit's own flow.
set_dont_use {
    sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sighold sg13g2_dfrbp_2
}

# Keep every register of the RTL
# Registers must pair by name and value with the RTL for sign-off's rtl check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the resets
set_reset_inputs {rst_n hresetn}

# Read the RTL
read_rtl -top $top -parameter LANES=$lanes {*}[lsort [glob rtl/*.sv]]
link_design

# Constrain in functional mode
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep a margin for the layout
# The estimate gets 5% of derate on top of the constraints' own, because layout loses time
# that the estimate does not see. It halved the worst slack for 1% more cells.
set_layout_estimate -figures {derate 0.05}

# Build
synthesize -stages $out_dir/stages

# Report
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
report_memories > $out_dir/memories.txt
report_self_check > $out_dir/self_check.txt
report_results

# Write
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
puts "synth: wrote $out_dir/$top.v"

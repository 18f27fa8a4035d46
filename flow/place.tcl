# Placement

source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(OUT_DIR)

# Read the grid and the slow corner
read_db $::env(IN_DB)
foreach lib $slow_lib_files {
    read_liberty $lib
}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Give each tie its own cell
# Every delay pin of the memories then has a tie-high cell beside it.
repair_tie_fanout $tie_high_cell/L_HI
repair_tie_fanout $tie_low_cell/L_LO

# Spread the cells
global_placement -timing_driven -density $place_density

# Put each memory's read registers at its data pins
# Read data leave the macro 5.3 ns after its clock at the slow corner, so a
# register across the band from the pins, reached round it, costs the read
# path most of its slack. Each register that a data output drives moves just
# outside the pin, on the side that the pins face, and legalizing finds it a
# site nearby.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set gap [expr {round($read_register_gap * $dbu)}]
        set y [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax] ? [$box yMin] - $gap : [$box yMax] + $gap}]
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm} continue
            set register [$load getInst]
            if {![[$register getMaster] isSequential]} continue
            $register setLocation $x $y
            incr moved
        }
    }
}
puts "place: $moved read registers moved to their memories' pins"

# Copy the gates whose registers lie in two channels
# Legalizing first puts each register on the side of the halos that it
# keeps, so that its zone holds.
detailed_placement
source [file join [file dirname [info script]] gate_copies.tcl]

# Stitch the scan chains
set ::scan_chains_file $out_dir/scan_chains.txt
source [file join [file dirname [info script]] scan_stitch.tcl]

# Add the spare groups
# They come after the stitch, so that no spare flip-flop joins a chain, and
# are fixed before the legalization below moves the other cells off them.
source [file join [file dirname [info script]] spares.tcl]

# Buffer the ports
# This comes after the stitch, which gives scan_in its first loads.
buffer_ports

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$repair_tool_options

# Legalize, then mend the few nets that legalizing stretched
detailed_placement
write_spare_list $out_dir/spares.tsv
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$repair_tool_options
detailed_placement
check_placement

# Report the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out_dir/timing.rpt
foreach clock {clk hclk} {
    puts "place: worst path on $clock"
    report_checks -path_delay max -path_group $clock -digits 3
}

# Save the placement
write_db $out_dir/place.odb
write_def $out_dir/place.def

# Lane-mask path report

source [file join [file dirname [info script]] .. checks clock_tree.tcl]
read_corner $::env(MASK_LAYOUT) $::env(MASK_CORNER) $::env(MASK_SDC) $::env(MASK_SPEF)

# Report the worst path from the mask word to each kind of load
# Sign-off's derates stand in the constraints, so the slacks are sign-off's
# at this corner and extraction.
set side [expr {$::env(MASK_CORNER) eq "fast" ? "min" : "max"}]
set word [get_cells u_csr.lane_mask*]
puts "mask_paths: [llength $word] cells of the mask word, $::env(MASK_CORNER) corner, $side paths"
foreach {kind pattern} {
    factor {g_pair*.g_lane*.u_lane.factor*}
    peak {u_finder.peaks*}
    read {u_csr.resp_rdata*}
    word {u_csr.lane_mask*}
} {
    set paths [find_timing_paths -from $word -to [get_cells $pattern] -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "mask_paths: $kind: no path"
        continue
    }
    set path [lindex $paths 0]
    puts [format "mask_paths: %-6s %s slack %.3f ns, %s to %s" $kind $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

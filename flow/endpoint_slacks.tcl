# Endpoint slacks

# Write the worst endpoints of setup and hold as a table
# The corners name scenes of a session that defines several. A session of
# one corner times both checks there, and its rows carry the names given.
proc write_endpoint_slacks {file count {setup_corner slow} {hold_corner fast}} {
    set out [open $file w]
    puts $out "corner\tcheck\tendpoint\tslack_ns"
    foreach {side check corner} [list max setup $setup_corner min hold $hold_corner] {
        set scene_option [expr {[sta::multi_scene] ? [list -scenes $corner] : {}}]

        # Keep the worst path to each endpoint
        # An endpoint can end paths of more than one group.
        set worst [dict create]
        foreach end [sta::find_timing_paths -path_delay $side -group_path_count $count \
                         -endpoint_path_count 1 -sort_by_slack {*}$scene_option] {
            set pin [get_full_name [$end pin]]
            set slack [expr {[$end slack] * 1e9}]
            if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
                dict set worst $pin $slack
            }
        }

        # Write them in order of slack
        set rows [lrange [lsort -real -index 1 [lmap {pin slack} $worst { list $pin $slack }]] 0 [expr {$count - 1}]]
        foreach row $rows {
            puts $out [format "%s\t%s\t%s\t%.6f" $corner $check {*}$row]
        }
        puts "endpoint_slacks: $corner $check, [llength $rows] endpoints"
    }
    close $out
}

# Hand-off views of one mode and corner

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] used_spares.tcl]
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir $out_dir/reports

# Read one corner only
# With several corners loaded, the fast view would get the slow corner's
# clock-to-output and hide hold misses at the chip level.
set corner_libs [dict create \
    slow_1p08V_125C $slow_lib_files \
    typ_1p20V_25C $typ_lib_files \
    fast_1p32V_m40C $fast_lib_files]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(IN_DB)

# Read the constraints without the port drivers
# The model would otherwise count the assumed driver's delay into every
# input arc, and the chip adds its own.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# Keep the derates that the constraints set
# The timing model applies them to its input checks but leaves them off
# its output arcs, which then read short by the late derate and long by
# the early one. The output tables are scaled after writing, which is exact
# only where one derate holds for every cell and net of a side.
set derates [dict create]
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
    set sides {early late}
    set kinds {}
    foreach word $args {
        switch -regexp -- $word {
            {^-(early|late)$} { set sides [string range $word 1 end] }
            {^-(cell_delay|net_delay)$} { lappend kinds [string range $word 1 end] }
            {^-(rise|fall|clock|data)$} { error "handoff: set_timing_derate $word is not scaled into the output arcs" }
            {^-cell_check$} {}
            {^[0-9.]+$} { set factor $word }
            default { error "handoff: set_timing_derate on $word is not scaled into the output arcs" }
        }
    }
    if {![llength $kinds]} {
        set kinds {cell_delay net_delay}
    }
    foreach side $sides {
        foreach kind $kinds {
            dict set ::derates $side $kind $factor
        }
    }
    sdc_set_timing_derate {*}$args
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Read the sign-off parasitics of this corner
read_spef $::env(SPEF)

# Write the timing view
# The functional views keep the names that the chip already reads, and
# the views of every other mode add its name.
set stem [expr {$mode eq "func" ? $level : "${level}_$mode"}]
set lib $out_dir/${stem}_$corner.lib
write_timing_model -library_name ${stem}_$corner $lib

# Derate the output arcs
# Early arcs are the ones with an sdf_cond.
set factors {}
foreach side {early late} {
    set cell [expr {[dict exists $derates $side cell_delay] ? [dict get $derates $side cell_delay] : 1.0}]
    set net [expr {[dict exists $derates $side net_delay] ? [dict get $derates $side net_delay] : 1.0}]
    if {$cell != $net} {
        error "handoff: $side derates of cells ($cell) and nets ($net) differ, and one factor can't stand for both"
    }
    dict set factors $side $cell
}
set handle [open $lib]
set lines [split [read $handle] "\n"]
close $handle
set output 0
set scale {}
set scaled 0
set written {}
foreach line $lines {
    if {[regexp {^\s*(pin|bus)\(} $line]} {
        set output 0
    } elseif {[regexp {^\s*direction : output;} $line]} {
        set output 1
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set side late
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
        set side early
    } elseif {$output && [regexp {^\s*cell_(rise|fall)\(} $line]} {
        set scale [dict get $factors $side]
        incr scaled
    } elseif {[regexp {^\s*\}} $line]} {
        set scale {}
    } elseif {$scale ne {} && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
        set line $head[join [lmap number [split $numbers ,] {format %.5f [expr {$number * $scale}]}] ,]$tail
    }
    lappend written $line
}
set handle [open $lib w]
puts -nonewline $handle [join $written "\n"]
close $handle
puts "handoff: wrote $lib, $scaled output tables derated by [dict get $factors early] and [dict get $factors late]"

# Report the clock insertion delay without derates
# The derates of the constraints would widen the spread by 10% of the
# latency, which the chip's tree does not see.
unset_timing_derate
set block [ord::get_db_block]
set clock_file $out_dir/reports/clocks_$corner.txt
if {$mode ne "func"} {
    set clock_file $out_dir/reports/clocks_${mode}_$corner.txt
}
set clock_report [open $clock_file w]
puts $clock_report "clock,sinks,kind,min_ns,mean_ns,max_ns,spread_ns"
# Spare flip-flops sit behind gates whose enable is tied low, so no clock
# edge reaches them and they have no arrival. Those that an ECO put to use
# are design registers.
set used [used_spares $block]
set spares 0
foreach clock {clk hclk} {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match spare_* [get_full_name $cell]] && ![dict exists $used [get_full_name $cell]]} {
            incr spares
        } elseif {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
            lappend macros [get_property $pin arrival_max_rise]
        } elseif {![llength [get_pins -quiet -of_objects $cell -filter "is_clock && direction == output"]]} {
            lappend flops [get_property $pin arrival_max_rise]
        }
    }
    foreach kind {flops macros} {
        set times [set $kind]
        if {![llength $times]} {
            continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $clock_report [format "%s,%d,%s,%.4f,%.4f,%.4f,%.4f" $clock [llength $times] $kind $low $mean $high [expr {$high - $low}]]
    }
}
close $clock_report
puts "handoff: wrote $clock_file, $spares spare flip-flops left out"

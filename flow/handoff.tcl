# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set level $::env(LEVEL)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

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
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Read the sign-off parasitics of this corner
read_spef $::env(SPEF)

# Write the timing view
write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
puts "handoff: wrote $out_dir/${level}_$corner.lib"

# Write the abstract and the pin table once
if {$corner eq "slow_1p08V_125C"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
    puts "handoff: wrote $out_dir/$level.lef"

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set table [open $out_dir/${level}_pins.csv w]
    puts $table "pin,direction,layer,edge,x_um,y_um"
    foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                if {[$box xMin] <= [$die xMin]} {
                    set edge west
                } elseif {[$box xMax] >= [$die xMax]} {
                    set edge east
                } elseif {[$box yMin] <= [$die yMin]} {
                    set edge south
                } else {
                    set edge north
                }
                puts $table [format "%s,%s,%s,%s,%.3f,%.3f" [$term getName] [string tolower [$term getIoType]] \
                    [[$box getTechLayer] getName] $edge $x $y]
            }
        }
    }
    close $table
    puts "handoff: wrote $out_dir/${level}_pins.csv"
}

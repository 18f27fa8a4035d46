# Abstract and pin table

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
read_db $::env(IN_DB)

# Write the abstract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lef $out_dir/$level.lef
write_abstract_lef -bloat_occupied_layers $lef

# Open TopMetal1 between the supply pins
# The abstract blocks every layer in use over the whole die, TopMetal1
# too, and the chip's TopMetal2 could then reach no supply pin. Only
# TopMetal1 shapes outside the pins stay blocked.
set pin_boxes {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set blocked {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            set inside 0
            foreach pin $pin_boxes {
                lassign $pin x1 y1 x2 y2
                if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend blocked [format "     RECT  %g %g %g %g ;" [expr {[$box xMin] / double($dbu)}] \
                    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
}
set handle [open $lef]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set in_obs 0
set skipping 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        if {[llength $blocked]} {
            lappend kept "    LAYER TopMetal1 ;" {*}$blocked
        }
        set in_obs 0
        set skipping 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skipping [expr {$layer eq "TopMetal1"}]
    }
    if {!$skipping} {
        lappend kept $line
    }
}
set handle [open $lef w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "handoff: wrote $lef, [llength $pin_boxes] TopMetal1 pin shapes, [llength $blocked] TopMetal1 shapes blocked"

# Write the pin table
# Supply pins lie over the block and are listed with the side "area".
set table [open $out_dir/${level}_pins.csv w]
puts $table "pin,direction,use,layer,side,x_um,y_um,width_um,height_um"
foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set use [string tolower [$term getSigType]]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {$use in {power ground}} {
                set side area
            } elseif {[$box xMin] <= [$die xMin]} {
                set side west
            } elseif {[$box xMax] >= [$die xMax]} {
                set side east
            } elseif {[$box yMin] <= [$die yMin]} {
                set side south
            } elseif {[$box yMax] >= [$die yMax]} {
                set side north
            } else {
                set side area
            }
            puts $table [format "%s,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" [$term getName] [string tolower [$term getIoType]] \
                $use [[$box getTechLayer] getName] $side \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
        }
    }
}
close $table
puts "handoff: wrote $out_dir/${level}_pins.csv"

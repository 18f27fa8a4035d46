# Power grid

source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(OUT_DIR)

read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Derive the TopMetal1 pitch from the static drop
# A strap of each net every pitch p feeds a column p wide at current
# density J (the estimated power, times a hot-spot factor, over the core).
# The chip's TopMetal2 is taken to reach the straps only at the north and
# south block edges, so a strap of height L drops J p (R1 / w1) L^2 / 8.
# Between straps a Metal1 rail feeds two rows of height h and drops
# J 2h (R0 / w0) p^2 / 8. The sum is held to the drop limit.
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set density [expr {$power_hot_spot * $power_estimate_mw * 1e-3 / $supply_volts / ($core_width * $core_height)}]
set top_sheet [[$tech findLayer TopMetal1] getResistance]
set rail_sheet [[$tech findLayer Metal1] getResistance]
set strap_term [expr {$density * $top_sheet / $top_strap_width * $core_height * $core_height / 8}]
set rail_term [expr {$density * 2 * $row_height * $rail_sheet / $rail_width / 8}]
set drop_limit [expr {$ir_drop_limit * $supply_volts}]
set ir_pitch [expr {(-$strap_term + sqrt($strap_term * $strap_term + 4 * $rail_term * $drop_limit)) / (2 * $rail_term)}]

# Cross every lane memory with two straps of each net
set lane_width [expr {[[[ord::get_db] findMaster $sram_lane] getWidth] / double($dbu)}]
set macro_pitch [expr {($lane_width - 2 * $top_strap_width) / 2}]
set strap_step [expr {2 * [[$tech findLayer TopMetal1] getPitch] / double($dbu)}]
set top_pitch [expr {floor(min($ir_pitch, $macro_pitch) / $strap_step) * $strap_step}]
set drop [expr {$strap_term * $top_pitch + $rail_term * $top_pitch * $top_pitch}]
puts [format "pdn: %.0f mW estimated, %.2e A/um2 at hot spots" $power_estimate_mw $density]
puts [format "pdn: pitch %.1f um for the drop limit, %.1f um to cross each lane memory twice" $ir_pitch $macro_pitch]
puts [format "pdn: TopMetal1 straps %.1f um wide every %.2f um, estimated drop %.1f mV (%.2f%%)" \
    $top_strap_width $top_pitch [expr {1e3 * $drop}] [expr {100 * $drop / $supply_volts}]]

# Estimate the drop on the memory straps
# A bank takes about 10 mW at a read and a write every cycle. Its current
# spreads over its Metal5 straps, which TopMetal1 feeds at every pitch.
set bank_power_mw 10.0
set bank_current [expr {$power_hot_spot * $bank_power_mw * 1e-3 / $supply_volts}]
set bank_width [expr {[[[ord::get_db] findMaster $sram_bank] getWidth] / double($dbu)}]
set bank_height [expr {[[[ord::get_db] findMaster $sram_bank] getHeight] / double($dbu)}]
set straps_per_net [expr {floor($bank_height / $sram_strap_pitch)}]
set metal5_sheet [[$tech findLayer Metal5] getResistance]
set sram_drop [expr {$bank_current / ($bank_width * $straps_per_net) * $metal5_sheet / $sram_strap_width * $top_pitch * $top_pitch / 8}]
puts [format "pdn: Metal5 straps over the memories add %.2f mV" [expr {1e3 * $sram_drop}]]

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_pitch \
    -offset [expr {$top_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the memory grids
define_pdn_grid -name memories -macro -cells [list $sram_lane $sram_bank] -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# Check the supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Save the grid
write_db $out_dir/pdn.odb
write_def $out_dir/pdn.def

# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan_swap: no port scan_en"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# Collect the flip-flops to swap
# The masters differ in their pins, so dbInst swapMaster refuses them: each flip-flop is
# rebuilt under its own name with the same nets.
set plain {}
set scan_count 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_dfrbp(q?)_(\d+)$} $master_name]} {
        lappend plain $inst
    } elseif {[regexp {^sg13g2_sdf} $master_name]} {
        incr scan_count
    }
}
puts "scan_swap: [llength $plain] flip-flops to swap, $scan_count already scan"

# Swap each flip-flop for its scan twin of the same size
# This runs before the power grid, so that global_connect ties the supply pins of the new
# cells. SCE goes to scan_en, and SCD stays open until the chains are stitched.
set swapped 0
foreach inst $plain {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    regsub {^sg13g2_d} $master_name {sg13g2_sd} scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no master $scan_name for $name"
    }

    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    if {[$inst isPlaced]} {
        $scan_inst setOrient [$inst getOrient]
        $scan_inst setLocation {*}[$inst getLocation]
        $scan_inst setPlacementStatus [$inst getPlacementStatus]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable

    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

# Check that no plain flip-flop is left
set left 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(df|dl[hl])} [[$inst getMaster] getName]]} {
        incr left
        puts "scan_swap: left without scan: [$inst getName] [[$inst getMaster] getName]"
    }
}
if {$left > 0} {
    error "scan_swap: $left sequential cells have no scan twin"
}
puts "scan_swap: swapped $swapped flip-flops"

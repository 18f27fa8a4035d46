# Clock arrivals of the registers, spare ones included

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(ARRIVAL_CORNER)

# Read the start level with this corner alone
foreach lef $lef_files {
    read_lef $lef
}
foreach lib [set ${corner}_lib_files] {
    read_liberty $lib
}
read_def $::env(ARRIVAL_DEF)
read_spef $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Open the spare gates in this session alone, so that their flip-flops are clocked
set_case_analysis 1 [get_pins spare_*_slgcp_*/GATE]

# Write the arrival at each register's clock pin
set side [expr {$corner eq "fast" ? "min" : "max"}]
set table [open $::env(ARRIVAL_TABLE) w]
puts $table "register\tarrival_ns"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_sdfrbpq* [$master getName]]} continue
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$side eq "min"} {
        set arrival [get_property $pin arrival_min_rise]
    }
    puts $table [format "%s\t%.4f" [$inst getName] $arrival]
    incr count
}
close $table
puts "veto_eco_arrivals: $count registers, $corner corner"
